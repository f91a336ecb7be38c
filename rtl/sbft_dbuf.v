module sbft_dbuf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        scan_mode,
    input  wire        in_valid,
    input  wire [15:0] in_data_a,
    input  wire [15:0] in_data_b,
    input  wire [10:0] delay_a,
    input  wire [10:0] delay_b,
    output reg         out_valid,
    output reg  [15:0] out_data_a,
    output reg  [15:0] out_data_b
);

    // slots 0 to 3 are write a, read a, write b, read b. a word of channel a starts on slot 3
    // and one of channel b on slot 1, two slots after the read that fetches it.

    wire input_clk;

    sbft_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    // sample counter
    reg  [9:0] sample_count;
    reg        primed;

    wire [1:0] slot = sample_count[1:0];
    wire [7:0] word = sample_count[9:2];

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 10'd0;
            primed <= 1'b0;
        end else begin
            sample_count <= sample_count + 10'd1;
            primed <= primed | (&sample_count);
        end
    end

    // staging registers, newest sample on top
    reg [63:0] history_a;
    reg [63:0] history_b;

    always @(posedge input_clk) begin
        history_a <= {in_data_a, history_a[63:16]};
        history_b <= {in_data_b, history_b[63:16]};
    end

    // delay fields of each sample
    reg [1:0] offset_a;
    reg [1:0] offset_b;
    reg       short_a;
    reg       short_b;
    reg       staged_a;
    reg       staged_b;

    always @(posedge input_clk) begin
        offset_a <= delay_a[1:0];
        offset_b <= delay_b[1:0];
        short_a <= delay_a[10:2] == 9'd0;
        short_b <= delay_b[10:2] == 9'd0;
        staged_a <= delay_a[10:2] == 9'd1;
        staged_b <= delay_b[10:2] == 9'd1;
    end

    // sram address and control
    reg       sram_write;
    reg [8:0] sram_addr;

    wire [7:0] read_delay = slot[1] ? delay_b[9:2] : delay_a[9:2];
    wire [7:0] read_word = word + 8'd2 - read_delay;

    always @(posedge input_clk) begin
        sram_write <= ~slot[0];
        sram_addr <= {slot[1], slot[0] ? read_word : word};
    end

    // sram write data
    wire wdata_clk;

    sbft_clock_gate u_gate_wdata (
        .clk         (clk),
        .enable      (in_valid & slot[0]),
        .test_enable (test_enable),
        .gated_clk   (wdata_clk)
    );

    // the word is loaded one slot before its write and also serves delays 4 to 7
    reg [63:0] sram_wdata;

    always @(posedge wdata_clk) begin
        sram_wdata <= slot[1] ? history_a : history_b;
    end

    // valid pipeline
    reg valid_1;
    reg full_1;
    reg full_2;
    reg capture_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            full_1 <= 1'b0;
            full_2 <= 1'b0;
            out_valid <= 1'b0;
            capture_pending <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            full_1 <= in_valid & primed;
            full_2 <= full_1;
            out_valid <= full_2;
            capture_pending <= valid_1 & ~sram_write;
        end
    end

    // sram, enabled once for each valid sample
    wire [63:0] sram_rdata;

    sbft_sram u_sram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (valid_1),
        .write     (sram_write),
        .addr      (sram_addr),
        .wdata     (sram_wdata),
        .rdata     (sram_rdata)
    );

    // read capture
    wire capture_clk;

    sbft_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture_pending),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    // A_DOUT leaves about 0.7 ns at the slow corner, so it drives these flops and nothing else
    reg [63:0] capture;

    always @(posedge capture_clk) begin
        capture <= sram_rdata;
    end

    // word registers
    // the counter is one sample ahead here, so its low bits give the position within a word
    wire [1:0] position_a = sample_count[1:0];
    wire [1:0] position_b = sample_count[1:0] ^ 2'b10;

    wire word_a_clk;
    wire word_b_clk;

    sbft_clock_gate u_gate_word_a (
        .clk         (clk),
        .enable      (valid_1 & (position_a == 2'd0)),
        .test_enable (test_enable),
        .gated_clk   (word_a_clk)
    );

    sbft_clock_gate u_gate_word_b (
        .clk         (clk),
        .enable      (valid_1 & (position_b == 2'd0)),
        .test_enable (test_enable),
        .gated_clk   (word_b_clk)
    );

    reg [63:0] current_a;
    reg [47:0] previous_a;
    reg [63:0] current_b;
    reg [47:0] previous_b;

    always @(posedge word_a_clk) begin
        current_a <= staged_a ? sram_wdata : capture;
        previous_a <= current_a[63:16];
    end

    always @(posedge word_b_clk) begin
        current_b <= staged_b ? sram_wdata : capture;
        previous_b <= current_b[63:16];
    end

    // tap and short-delay selection
    wire select_clk;

    sbft_clock_gate u_gate_select (
        .clk         (clk),
        .enable      (full_1),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    reg [15:0] recent_a;
    reg [15:0] recent_b;
    reg [2:0]  tap_a;
    reg [2:0]  tap_b;
    reg        recent_select_a;
    reg        recent_select_b;

    always @(posedge select_clk) begin
        recent_a <= history_a[{~offset_a, 4'd0} +: 16];
        recent_b <= history_b[{~offset_b, 4'd0} +: 16];
        tap_a <= 3'd3 + position_a - offset_a;
        tap_b <= 3'd3 + position_b - offset_b;
        recent_select_a <= short_a;
        recent_select_b <= short_b;
    end

    // taps 0 to 2 are the last three samples of the previous word, taps 3 to 6 the current word
    wire [111:0] window_a = {current_a, previous_a};
    wire [111:0] window_b = {current_b, previous_b};

    wire [15:0] delayed_a = recent_select_a ? recent_a : window_a[{tap_a, 4'd0} +: 16];
    wire [15:0] delayed_b = recent_select_b ? recent_b : window_b[{tap_b, 4'd0} +: 16];

    // output registers
    wire output_clk;

    sbft_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (full_2 | out_valid),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data_a <= 16'd0;
            out_data_b <= 16'd0;
        end else begin
            out_data_a <= full_2 ? delayed_a : 16'd0;
            out_data_b <= full_2 ? delayed_b : 16'd0;
        end
    end

endmodule
