module sbft_xpoint #(
    parameter NUM_BEAMS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    test_enable,
    input  wire                    in_valid,
    input  wire [127:0]            in_data,
    input  wire [3:0]              shift,
    input  wire [NUM_BEAMS*24-1:0] sel,
    output wire                    out_valid,
    output wire [NUM_BEAMS*9-1:0]  out_sum
);

    // beams below LOWER_BEAMS read the lower copy of the tap lines
    localparam LOWER_BEAMS = (NUM_BEAMS + 1) / 2;

    reg tap_valid;
    reg partial_valid;
    reg sum_valid;

    wire [383:0] lower_lines;
    wire [383:0] upper_lines;

    wire partial_clk;
    wire sum_clk;

    genvar c;
    genvar b;

    // valid pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            partial_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            tap_valid <= in_valid;
            partial_valid <= tap_valid;
            sum_valid <= partial_valid;
        end
    end

    assign out_valid = sum_valid;

    // local copy of the shift
    // it keeps the wire from the register file out of the rounding path
    reg [3:0] shift_local;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shift_local <= 4'd4;
        else
            shift_local <= shift;
    end

    generate
        for (c = 0; c < 8; c = c + 1) begin : channel
            wire signed [16:0] doubled;
            wire signed [16:0] scaled;
            wire [16:0] incremented;
            wire [15:0] rounded;
            wire saturate;
            wire [5:0] value;
            wire lower_clk;
            wire upper_clk;
            reg [47:0] lower_line;
            reg [47:0] upper_line;

            // rnd(u, SH) as ((2u >> SH) + 1) >> 1
            assign doubled = {in_data[16*c+15:16*c], 1'b0};
            assign scaled = doubled >>> shift_local;
            assign incremented = scaled + 17'd1;
            assign rounded = incremented[16:1];

            // sat_6
            assign saturate = (|rounded[15:5]) & ~(&rounded[15:5]);
            assign value = saturate ? {rounded[15], {5{~rounded[15]}}} : rounded[5:0];

            // tap lines, two copies
            sbft_clock_gate u_lower_gate (
                .clk         (clk),
                .enable      (in_valid),
                .test_enable (test_enable),
                .gated_clk   (lower_clk)
            );

            sbft_clock_gate u_upper_gate (
                .clk         (clk),
                .enable      (in_valid),
                .test_enable (test_enable),
                .gated_clk   (upper_clk)
            );

            always @(posedge lower_clk or negedge rst_n) begin
                if (!rst_n)
                    lower_line <= 48'd0;
                else
                    lower_line <= {lower_line[41:0], value};
            end

            always @(posedge upper_clk or negedge rst_n) begin
                if (!rst_n)
                    upper_line <= 48'd0;
                else
                    upper_line <= {upper_line[41:0], value};
            end

            assign lower_lines[48*c+47:48*c] = lower_line;
            assign upper_lines[48*c+47:48*c] = upper_line;
        end
    endgenerate

    sbft_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (tap_valid),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    sbft_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    generate
        for (b = 0; b < NUM_BEAMS; b = b + 1) begin : beam
            wire [383:0] lines;
            wire [47:0] taps;
            wire [6:0] pair_0;
            wire [6:0] pair_1;
            wire [6:0] pair_2;
            wire [6:0] pair_3;
            wire [7:0] quad_0;
            wire [7:0] quad_1;
            reg [7:0] partial_0;
            reg [7:0] partial_1;
            reg [8:0] sum;

            if (b < LOWER_BEAMS) begin : lower
                assign lines = lower_lines;
            end else begin : upper
                assign lines = upper_lines;
            end

            // tap selection
            for (c = 0; c < 8; c = c + 1) begin : select
                wire [47:0] line;
                wire [2:0] tap;

                assign line = lines[48*c+47:48*c];
                assign tap = sel[24*b+3*c+2:24*b+3*c];
                assign taps[6*c+5:6*c] = line[6*tap +: 6];
            end

            // first two adder levels
            assign pair_0 = {taps[5], taps[5:0]} + {taps[11], taps[11:6]};
            assign pair_1 = {taps[17], taps[17:12]} + {taps[23], taps[23:18]};
            assign pair_2 = {taps[29], taps[29:24]} + {taps[35], taps[35:30]};
            assign pair_3 = {taps[41], taps[41:36]} + {taps[47], taps[47:42]};
            assign quad_0 = {pair_0[6], pair_0} + {pair_1[6], pair_1};
            assign quad_1 = {pair_2[6], pair_2} + {pair_3[6], pair_3};

            always @(posedge partial_clk or negedge rst_n) begin
                if (!rst_n) begin
                    partial_0 <= 8'd0;
                    partial_1 <= 8'd0;
                end else begin
                    partial_0 <= quad_0;
                    partial_1 <= quad_1;
                end
            end

            always @(posedge sum_clk or negedge rst_n) begin
                if (!rst_n)
                    sum <= 9'd0;
                else
                    sum <= {partial_0[7], partial_0} + {partial_1[7], partial_1};
            end

            assign out_sum[9*b+8:9*b] = sum;
        end
    endgenerate

endmodule
