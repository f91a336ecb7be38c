`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_CYCLES = 8192;
    localparam HALF_PERIOD = 20;
    localparam TAIL = 64;

    reg clk = 1'b0;
    reg apb_clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    always #HALF_PERIOD clk = ~clk;
    always #HALF_PERIOD apb_clk = ~apb_clk;

    // shift mode, resets high, functional inputs idle
    stronsay_bft dut (
        .clk         (clk),
        .apb_clk     (apb_clk),
        .rst_n       (1'b1),
        .apb_rst_n   (1'b1),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .smp_valid   (1'b0),
        .smp_data    (96'd0),
        .dly_valid   (),
        .dly_data    (),
        .trg_valid   (),
        .trg_ready   (1'b0),
        .trg_data    (),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr ()
    );

    initial begin
`include "annotate.vh"
    end

    reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
    integer length [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer errors;
    integer cycles;
    integer longest;
    integer seed;
    integer chain;
    integer edge_count;
    integer source;
    reg expected;

    task read_chain;
        input integer index;
        reg [8*32-1:0] name;
        integer value;
        begin
            $sformat(name, "chain_length%0d=%%d", index);
            if (!$value$plusargs(name, value)) begin
                $display("scan shift: FAIL no chain length for chain %0d", index);
                $fatal(1);
            end
            length[index] = value;
            $sformat(name, "chain_invert%0d=%%d", index);
            if (!$value$plusargs(name, value)) begin
                $display("scan shift: FAIL no polarity for chain %0d", index);
                $fatal(1);
            end
            invert[index] = value;
        end
    endtask

    initial begin
        errors = 0;
        seed = 1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            read_chain(chain);
            checked[chain] = 0;
            if (length[chain] > longest)
                longest = length[chain];
        end

        // every compared bit has passed through every flop of its chain
        cycles = longest + TAIL;
        if (cycles > MAX_CYCLES) begin
            $display("scan shift: FAIL %0d cycles exceed the pattern buffer", cycles);
            $fatal(1);
        end
        for (edge_count = 0; edge_count < cycles + 1; edge_count = edge_count + 1)
            pattern[edge_count] = $random(seed);

        // bit k is applied before rising edge k and leaves a chain of n flops after edge k + n - 1
        scan_in = pattern[0];
        for (edge_count = 0; edge_count < cycles; edge_count = edge_count + 1) begin
            @(posedge clk);
            #(HALF_PERIOD / 2);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                source = edge_count + 1 - length[chain];
                if (source >= 0) begin
                    expected = pattern[source][chain] ^ invert[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        errors = errors + 1;
                        if (errors <= 20)
                            $display("scan shift: chain %0d after edge %0d shows %b, expected %b (bit %0d)",
                                     chain, edge_count, scan_out[chain], expected, source);
                    end
                end
            end
            scan_in = pattern[edge_count + 1];
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan shift: chain %0d length %0d, %0d bits compared", chain, length[chain], checked[chain]);
            if (checked[chain] < TAIL || length[chain] < 1)
                errors = errors + 1;
        end
        if (errors != 0) begin
            $display("scan shift: FAIL %0d mismatches", errors);
            $fatal(1);
        end
        $display("scan shift: PASS %0d cycles at %0d ns", cycles, 2 * HALF_PERIOD);
        $finish;
    end

endmodule
