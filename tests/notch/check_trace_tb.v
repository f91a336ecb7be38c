`timescale 1ns/1ps

// The shared notch check of the RTL against the reference model, sample by sample: commands from
// check_trace.py's cmd.hex drive samples, gaps and APB writes, and at every cycle with a sample
// in the input register the check's next sum, the restart vector and the eight tick counts are
// compared with the model's values for that sample in expect.hex.
module check_trace_tb;

    localparam MAX_CMD = 131072;
    localparam MAX_SMP = 131072;
    localparam OP_SAMPLE = 0;
    localparam OP_GAP = 1;
    localparam OP_WRITE = 2;
    localparam OP_END = 3;

    reg clk = 1'b0;
    reg apb_clk = 1'b0;
    reg rst_n = 1'b0;
    reg apb_rst_n = 1'b0;
    reg smp_valid = 1'b0;
    reg [95:0] smp_data = 96'd0;
    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite = 1'b0;
    reg [11:0] apb_paddr = 12'd0;
    reg [31:0] apb_pwdata = 32'd0;

    wire         dly_valid;
    wire [127:0] dly_data;
    wire         trg_valid;
    wire [63:0]  trg_data;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [7:0]   scan_out;

    reg [127:0] commands [0:MAX_CMD-1];
    // per sample: tick counts before the step (8 x 5 bits), restart vector, next sum (12 bits)
    reg [71:0] expected [0:MAX_SMP-1];

    integer pc;
    integer samples_seen = 0;
    integer samples_driven = 0;
    integer errors = 0;
    integer restarts_seen = 0;
    integer done = 0;

    always #4.1665 clk = ~clk;

    initial begin
        #3;
        forever #10 apb_clk = ~apb_clk;
    end

    stronsay_bft dut (
        .clk         (clk),
        .apb_clk     (apb_clk),
        .rst_n       (rst_n),
        .apb_rst_n   (apb_rst_n),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .dly_valid   (dly_valid),
        .dly_data    (dly_data),
        .trg_valid   (trg_valid),
        .trg_ready   (1'b1),
        .trg_data    (trg_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr)
    );

    wire [39:0] tick_counts = {dut.u_notch_7.tick_count, dut.u_notch_6.tick_count, dut.u_notch_5.tick_count,
                               dut.u_notch_4.tick_count, dut.u_notch_3.tick_count, dut.u_notch_2.tick_count,
                               dut.u_notch_1.tick_count, dut.u_notch_0.tick_count};
    // the sum is 20 bits, sign-extended to the 24 bits of the expected file
    wire [71:0] observed = {tick_counts, dut.restart, {4{dut.check_next[19]}}, dut.check_next};

    // the input register holds a sample in this cycle: compare in the middle of the cycle
    always @(negedge clk) begin
        if (rst_n && dut.sample_valid) begin
            if (samples_seen >= MAX_SMP) begin
                $display("check-trace: FAIL more samples than the expected file holds");
                $fatal(1);
            end
            if (observed !== expected[samples_seen]) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("check-trace: sample %0d: counts %h restart %b sum %0d, expected counts %h restart %b sum %0d",
                             samples_seen, tick_counts, dut.restart, $signed(dut.check_next),
                             expected[samples_seen][71:32], expected[samples_seen][31:24],
                             $signed(expected[samples_seen][23:0]));
            end
            if (dut.restart != 8'd0)
                restarts_seen = restarts_seen + 1;
            samples_seen = samples_seen + 1;
        end
    end

    task apb_write;
        input [11:0] addr;
        input [31:0] data;
        begin
            @(posedge apb_clk);
            #1;
            apb_psel = 1'b1;
            apb_pwrite = 1'b1;
            apb_paddr = addr;
            apb_pwdata = data;
            @(posedge apb_clk);
            #1;
            apb_penable = 1'b1;
            @(posedge apb_clk);
            while (!apb_pready)
                @(posedge apb_clk);
            if (apb_pslverr) begin
                $display("check-trace: FAIL pslverr on a write to 0x%03h", addr);
                $fatal(1);
            end
            #1;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
        end
    endtask

    initial begin
        if ($test$plusargs("help")) $finish;
        $readmemh({`TRACE_DIR, "/cmd.hex"}, commands);
        $readmemh({`TRACE_DIR, "/expect.hex"}, expected);
        #100;
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        repeat (20) @(posedge clk);
        pc = 0;
        while (!done) begin
            case (commands[pc][127:120])
                OP_SAMPLE: begin
                    @(posedge clk);
                    #1;
                    smp_valid = 1'b1;
                    smp_data = commands[pc][95:0];
                    samples_driven = samples_driven + 1;
                end
                OP_GAP: begin
                    @(posedge clk);
                    #1;
                    smp_valid = 1'b0;
                    repeat (commands[pc][31:0] - 1) @(posedge clk);
                end
                OP_WRITE: begin
                    // writes land between samples: the stream stops, the write completes, and the
                    // register file's value has reached the clk side before the next sample
                    @(posedge clk);
                    #1;
                    smp_valid = 1'b0;
                    apb_write(commands[pc][43:32], commands[pc][31:0]);
                    repeat (20) @(posedge clk);
                end
                OP_END: done = 1;
                default: begin
                    $display("check-trace: FAIL unknown command %h at %0d", commands[pc][127:120], pc);
                    $fatal(1);
                end
            endcase
            pc = pc + 1;
        end
        @(posedge clk);
        #1;
        smp_valid = 1'b0;
        repeat (10) @(posedge clk);
        if (samples_seen != samples_driven || samples_seen == 0) begin
            $display("check-trace: FAIL %0d samples driven, %0d seen", samples_driven, samples_seen);
            $fatal(1);
        end
        if (errors != 0) begin
            $display("check-trace: FAIL %0d of %0d samples differ from the model", errors, samples_seen);
            $fatal(1);
        end
        $display("check-trace: PASS %0d samples equal to the model, %0d restarts", samples_seen, restarts_seen);
        $finish;
    end

endmodule
