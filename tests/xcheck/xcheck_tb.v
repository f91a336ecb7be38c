`timescale 1ns/1ps

module xcheck_tb;

    localparam RESET_NS = 80;
    localparam WATCH_NS = 1000;

    reg clk = 1'b0;
    reg apb_clk = 1'b0;
    reg rst_n = 1'b0;
    reg apb_rst_n = 1'b0;

    wire         dly_valid;
    wire [127:0] dly_data;
    wire         trg_valid;
    wire [63:0]  trg_data;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [7:0]   scan_out;

    // clocks
    // apb_clk starts 3 ns late, so that its edges never coincide with those of clk
    always #4.1665 clk = ~clk;

    initial begin
        #3;
        forever #10 apb_clk = ~apb_clk;
    end

    // functional mode, inputs idle
    stronsay_bft dut (
        .clk         (clk),
        .apb_clk     (apb_clk),
        .rst_n       (rst_n),
        .apb_rst_n   (apb_rst_n),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out),
        .smp_valid   (1'b0),
        .smp_data    (96'd0),
        .dly_valid   (dly_valid),
        .dly_data    (dly_data),
        .trg_valid   (trg_valid),
        .trg_ready   (1'b0),
        .trg_data    (trg_data),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr)
    );

    integer errors = 0;
    integer samples = 0;

    task check;
        input [8*12-1:0] name;
        input unknown;
        begin
            if (unknown) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("xcheck: %0s is X or Z at %0.3f ns", name, $realtime);
            end
        end
    endtask

    // both resets for the minimum length, then released together
    initial begin
        #(RESET_NS - 0.5);
        repeat (2 * WATCH_NS + 1) begin
            samples = samples + 1;
            check("dly_valid", ^dly_valid === 1'bx);
            check("trg_valid", ^trg_valid === 1'bx);
            check("apb_pready", ^apb_pready === 1'bx);
            check("apb_pslverr", ^apb_pslverr === 1'bx);
            check("dly_data", ^dly_data === 1'bx);
            check("trg_data", ^trg_data === 1'bx);
            check("apb_prdata", ^apb_prdata === 1'bx);
            check("scan_out", ^scan_out === 1'bx);
            if (samples == 1) begin
                #0.5;
                rst_n = 1'b1;
                apb_rst_n = 1'b1;
            end else begin
                #0.5;
            end
        end
        if (errors != 0) begin
            $display("xcheck: FAIL %0d unknown samples", errors);
            $fatal(1);
        end
        $display("xcheck: PASS %0d samples every 0.5 ns from %0.1f ns, resets released at %0d ns",
                 samples, RESET_NS - 0.5, RESET_NS);
        $finish;
    end

endmodule
