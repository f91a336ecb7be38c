`timescale 1ns/1ps

module apb_reset_skew_tb;

    localparam real CLK_HALF_NS = 3.7035;
    localparam real APB_PERIOD_NS = 20.0;
    localparam real RESET_NS = 80.0;
    localparam TIMEOUT_CYCLES = 40;

    localparam [11:0] ID = 12'h000;
    localparam [11:0] XPT = 12'h008;
    localparam [11:0] HOLDOFF = 12'h010;
    localparam [31:0] ID_VALUE = 32'h5BF7_0108;
    localparam [31:0] XPT_VALUE = 32'h0000_0004;
    localparam [31:0] HOLDOFF_VALUE = 32'h0000_0400;

    // edges of the HOLDOFF read before which rst_n falls, counting from edge 0 at the start of the
    // setup phase; the read is taken at edge 2, waits for the acknowledge until edge 6 and without
    // a reset ends at edge 7 with apb_pready high in cycle 7
    localparam FIRST_EDGE = 2;
    localparam LAST_EDGE = 7;
    localparam OFFSETS = 10;

    real offset_ns [0:OFFSETS-1];

    initial begin
        offset_ns[0] = 0.02;
        offset_ns[1] = 0.04;
        offset_ns[2] = 0.06;
        offset_ns[3] = 0.10;
        offset_ns[4] = 0.15;
        offset_ns[5] = 0.25;
        offset_ns[6] = 0.40;
        offset_ns[7] = 0.55;
        offset_ns[8] = 0.75;
        offset_ns[9] = 1.00;
    end

    reg clk = 1'b0;
    reg apb_clk = 1'b0;
    reg rst_n = 1'b0;
    reg apb_rst_n = 1'b0;

    reg        psel = 1'b0;
    reg        penable = 1'b0;
    reg [11:0] paddr = 12'd0;

    wire [31:0]  prdata;
    wire         pready;
    wire         pslverr;
    wire         dly_valid;
    wire [127:0] dly_data;
    wire         trg_valid;
    wire [63:0]  trg_data;
    wire [7:0]   scan_out;

    // clocks, apb_clk 3 ns late
    always #(CLK_HALF_NS) clk = ~clk;

    initial begin
        #3;
        forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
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
        .smp_valid   (1'b0),
        .smp_data    (96'd0),
        .dly_valid   (dly_valid),
        .dly_data    (dly_data),
        .trg_valid   (trg_valid),
        .trg_ready   (1'b1),
        .trg_data    (trg_data),
        .apb_psel    (psel),
        .apb_penable (penable),
        .apb_pwrite  (1'b0),
        .apb_paddr   (paddr),
        .apb_pwdata  (32'd0),
        .apb_prdata  (prdata),
        .apb_pready  (pready),
        .apb_pslverr (pslverr)
    );

    // late input
    reg [8*8-1:0] late;
    real          late_ns;

    initial begin
        if (!$value$plusargs("late=%s", late)) begin
            $display("apb-reset-skew: FAIL no +late given");
            $fatal(1);
        end
        if (!$value$plusargs("late_ns=%f", late_ns))
            late_ns = 0.5;
        if (late == "pslverr")
            dut.late_pslverr.delay_ns = late_ns;
        else if (late == "pready")
            dut.late_pready.delay_ns = late_ns;
        else if (late == "prdata")
            dut.late_prdata.delay_ns = late_ns;
        else if (late != "none") begin
            $display("apb-reset-skew: FAIL unknown +late=%0s", late);
            $fatal(1);
        end
    end

    // apb_pready outside an access phase, sampled in mid-cycle since outputs move at rising edges
    integer stray = 0;

    always @(negedge apb_clk)
        if (pready !== 1'b0 && !(psel && penable))
            stray = stray + 1;

    // reads
    reg [31:0] read_data;
    reg        read_error;
    reg        read_done;
    integer    read_cycle;
    real       read_end_ns;

    task read;
        input [11:0] address;
        begin
            @(posedge apb_clk);
            #1;
            psel = 1'b1;
            penable = 1'b0;
            paddr = address;
            @(posedge apb_clk);
            #1;
            penable = 1'b1;
            read_done = 1'b0;
            read_error = 1'bx;
            read_data = 32'bx;
            read_cycle = 1;
            while (!read_done && read_cycle < TIMEOUT_CYCLES) begin
                @(negedge apb_clk);
                if (pready !== 1'b0) begin
                    read_done = 1'b1;
                    read_error = pready === 1'b1 ? pslverr : 1'bx;
                    read_data = prdata;
                end
                @(posedge apb_clk);
                read_end_ns = $realtime;
                #1;
                if (!read_done)
                    read_cycle = read_cycle + 1;
            end
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    // outcome of one read
    reg [8*160-1:0] fault;

    task judge;
        input [8*16-1:0] name;
        input [31:0]     value;
        input            error_allowed;
        begin
            if (!read_done)
                $sformat(fault, "%0s read has no apb_pready within %0d cycles", name, TIMEOUT_CYCLES);
            else if (read_error === 1'b1 && !error_allowed)
                $sformat(fault, "%0s read ended with apb_pslverr in cycle %0d", name, read_cycle);
            else if (read_error !== 1'b1 && read_error !== 1'b0)
                $sformat(fault, "%0s read ended with apb_pready or apb_pslverr unknown", name);
            else if (read_error === 1'b0 && read_data !== value)
                $sformat(fault, "%0s read ended in cycle %0d with apb_pready, no apb_pslverr and apb_prdata 0x%08h, not 0x%08h",
                         name, read_cycle, read_data, value);
        end
    endtask

    // one case
    integer cases = 0;
    integer failed = 0;
    integer aborted = 0;
    integer performed = 0;
    real    fall_ns;

    task run_case;
        input integer fall_edge;
        input real    offset;
        integer       stray_before;
        begin
            fault = 0;
            stray_before = stray;

            // both resets at the minimum length, released together
            rst_n = 1'b0;
            apb_rst_n = 1'b0;
            #(RESET_NS);
            rst_n = 1'b1;
            apb_rst_n = 1'b1;
            repeat (4) @(posedge apb_clk);

            read(ID);
            judge("ID", ID_VALUE, 1'b0);
            if (fault == 0) begin
                read(XPT);
                judge("XPT", XPT_VALUE, 1'b0);
            end

            // HOLDOFF read with the fall of rst_n, both branches starting at edge 0
            if (fault == 0) begin
                fork
                    read(HOLDOFF);
                    begin
                        @(posedge apb_clk);
                        repeat (fall_edge - 1) @(posedge apb_clk);
                        #(APB_PERIOD_NS - offset);
                        rst_n = 1'b0;
                        fall_ns = $realtime;
                        #(RESET_NS);
                        rst_n = 1'b1;
                    end
                join
                if (read_done && read_end_ns - APB_PERIOD_NS < fall_ns)
                    $sformat(fault, "case not run as planned, apb_pready of the HOLDOFF read rose before rst_n fell");
                else
                    judge("HOLDOFF", HOLDOFF_VALUE, 1'b1);
                if (fault == 0 && read_error === 1'b1)
                    aborted = aborted + 1;
                else if (fault == 0)
                    performed = performed + 1;
            end

            // reads after the reset, the first with its setup phase in cycle 3 after rst_n rises
            if (fault == 0) begin
                repeat (2) @(posedge apb_clk);
                read(XPT);
                judge("XPT after reset", XPT_VALUE, 1'b0);
            end
            if (fault == 0) begin
                read(ID);
                judge("ID after reset", ID_VALUE, 1'b0);
            end
            repeat (2) @(posedge apb_clk);
            if (fault == 0 && stray != stray_before)
                $sformat(fault, "%0d cycles with apb_pready outside an access phase", stray - stray_before);

            cases = cases + 1;
            if (fault != 0) begin
                failed = failed + 1;
                $display("apb-reset-skew: FAIL %0s late %0.3f ns, rst_n falls %0.3f ns before edge %0d: %0s",
                         late, late == "none" ? 0.0 : late_ns, offset, fall_edge, fault);
            end
        end
    endtask

    // sweep
    integer edge_index;
    integer offset_index;

    initial begin
        #0.1;
        for (edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index = edge_index + 1)
            for (offset_index = 0; offset_index < OFFSETS; offset_index = offset_index + 1)
                run_case(edge_index, offset_ns[offset_index]);

        $display("apb-reset-skew: %0s late %0.3f ns, %0d of %0d cases failed, %0d HOLDOFF reads ended with apb_pslverr and %0d with data",
                 late, late == "none" ? 0.0 : late_ns, failed, cases, aborted, performed);
        if (failed != 0 || cases != (LAST_EDGE - FIRST_EDGE + 1) * OFFSETS)
            $fatal(1);
        $display("apb-reset-skew: PASS %0s", late);
        $finish;
    end

endmodule
