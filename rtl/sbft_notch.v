module sbft_notch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [11:0] in_data,
    input  wire [1:0]  ksel,
    input  wire [2:0]  mu,
    input  wire        freeze,
    input  wire        acquire_tick,
    input  wire        restart,
    input  wire        coef_write,
    input  wire [9:0]  coef_wdata,
    output wire [9:0]  coef,
    output wire        count_full,
    output wire [1:0]  check_ksel,
    output wire [4:0]  check_x,
    output wire [4:0]  check_y,
    output reg         out_valid,
    output reg  [15:0] out_data
);

    // valid pipeline
    reg stage2_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            stage2_valid <= in_valid;
            out_valid <= stage2_valid;
        end
    end

    // local copies of the settings
    // they keep the wires from the register file out of the numerator and coefficient paths
    reg [1:0] ksel_local;
    reg [2:0] mu_local;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ksel_local <= 2'd1;
            mu_local <= 3'd4;
        end else begin
            ksel_local <= ksel;
            mu_local <= mu;
        end
    end

    // clock gates
    wire stage1_clk;
    wire coef_clk;
    wire stage2_clk;
    wire coef_enable = in_valid | coef_write;

    sbft_clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    sbft_clock_gate u_gate_coef (
        .clk         (clk),
        .enable      (coef_enable),
        .test_enable (test_enable),
        .gated_clk   (coef_clk)
    );

    sbft_clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    // stage 1 and coefficient registers
    reg signed [11:0] x1;
    reg signed [11:0] x2;
    reg signed [13:0] p;
    reg signed [11:0] g1;
    reg signed [11:0] g2;
    reg               w_sign;
    reg signed [9:0]  a_snap;
    reg        [23:0] z;
    reg        [4:0]  booth_one;
    reg        [4:0]  booth_two;
    reg        [4:0]  booth_neg;
    reg signed [17:0] acc;

    // stage 2 registers
    reg signed [13:0] y1;
    reg signed [13:0] y2;

    // the accumulator holds the coefficient plus one half, so its integer part is the coefficient
    // rounded half up
    wire signed [9:0] a = acc[17:8];

    assign coef = a;

    // numerator
    wire signed [11:0] x = in_data;
    wire signed [13:0] w = $signed({{2{x[11]}}, x}) + p + $signed({{2{x2[11]}}, x2});

    // product for the next sample
    wire signed [21:0] x_product = a * x;
    wire signed [21:0] x_rounded = x_product + 22'sd128;
    wire signed [13:0] p_next = x_rounded[21:8];

    // scaled coefficient, negated
    // -rnd(a * (2^k - 1), k) is formed directly as (a - a * 2^k + 2^(k-1) - 1) >>> k.
    wire signed [14:0] a_wide = {{5{a_snap[9]}}, a_snap};
    reg  signed [14:0] b_scaled;
    reg         [9:0]  b_negated;

    always @(*) begin
        case (ksel_local)
            2'd0: begin
                b_scaled = a_wide - (a_wide <<< 1);
                b_negated = b_scaled[10:1];
            end
            2'd1: begin
                b_scaled = a_wide - (a_wide <<< 2) + 15'sd1;
                b_negated = b_scaled[11:2];
            end
            2'd2: begin
                b_scaled = a_wide - (a_wide <<< 3) + 15'sd3;
                b_negated = b_scaled[12:3];
            end
            default: begin
                b_scaled = a_wide - (a_wide <<< 4) + 15'sd7;
                b_negated = b_scaled[13:4];
            end
        endcase
    end

    // radix-4 booth digits of -b
    wire [10:0] b_digits = {b_negated, 1'b0};
    reg  [4:0]  booth_one_next;
    reg  [4:0]  booth_two_next;
    reg  [4:0]  booth_neg_next;
    integer i;

    always @(*) begin
        for (i = 0; i < 5; i = i + 1) begin
            booth_one_next[i] = b_digits[2*i+1] ^ b_digits[2*i];
            booth_two_next[i] = (b_digits[2*i+2] & ~b_digits[2*i+1] & ~b_digits[2*i]) | (~b_digits[2*i+2] & b_digits[2*i+1] & b_digits[2*i]);
            booth_neg_next[i] = b_digits[2*i+2] & ~(b_digits[2*i+1] & b_digits[2*i]);
        end
    end

    // pole term C_k * y[n-2]
    wire signed [13:0] y_older = stage2_valid ? y1 : y2;
    wire [23:0] y_older_wide = {{10{y_older[13]}}, y_older};
    reg  [23:0] pole_term;

    always @(*) begin
        case (ksel_local)
            2'd0: pole_term = y_older_wide << 6;
            2'd1: pole_term = (y_older_wide << 7) + (y_older_wide << 4);
            2'd2: pole_term = (y_older_wide << 7) + (y_older_wide << 6) + (y_older_wide << 2);
            default: pole_term = (y_older_wide << 8) - (y_older_wide << 5) + y_older_wide;
        endcase
    end

    // gradient regressor
    // g = sat_12(x[n-2] - r (sat_12(y[n-2]) - g[n-3])) with r = 1 - 2^-k is x[n-2] through the poles
    // alone, scaled by 1 - r, so its sign is in phase with y at the null whatever the pole radius
    wire y_high = y_older[13:11] != 3'b000 && y_older[13:11] != 3'b111;
    wire signed [11:0] y_short = y_high ? {y_older[13], {11{~y_older[13]}}} : y_older[11:0];
    wire signed [12:0] g_error = y_short - g2;
    reg  signed [12:0] g_part;
    reg                g_round;

    // r e is formed as e - rnd(e, k), and rnd(e, k) as (e >>> k) plus bit k-1 of e, which enters
    // the sum as a carry
    always @(*) begin
        case (ksel_local)
            2'd0: begin
                g_part = g_error >>> 1;
                g_round = g_error[0];
            end
            2'd1: begin
                g_part = g_error >>> 2;
                g_round = g_error[1];
            end
            2'd2: begin
                g_part = g_error >>> 3;
                g_round = g_error[2];
            end
            default: begin
                g_part = g_error >>> 4;
                g_round = g_error[3];
            end
        endcase
    end

    // the shared check's view of the sample: bits 11 to 7 of x[n-2] and of sat_12(y[n-2]), and the
    // k of the sample
    assign check_x = x2[11:7];
    assign check_y = y_short[11:7];
    assign check_ksel = ksel_local;

    wire signed [13:0] g_sum = x2 - g_error + g_part + $signed({13'd0, g_round});
    wire g_overflow = g_sum[13:11] != 3'b000 && g_sum[13:11] != 3'b111;
    wire signed [11:0] g_next = g_overflow ? {g_sum[13], {11{~g_sum[13]}}} : g_sum[11:0];

    // loop addend
    // z also carries the +32 of the u rounding, the sign-extension constant of the five partial
    // products and the negation bit of the top booth digit. The other negation bits sit in free
    // positions of the partial products, away from the path through the coefficient.
    wire [23:0] w_scaled = {{2{w[13]}}, w, 8'd0};
    wire [23:0] z_base = w_scaled - pole_term + 24'hAAC020;
    wire [23:0] z_next = z_base + {15'd0, booth_neg_next[4], 8'd0};

    always @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            x1 <= 12'sd0;
            x2 <= 12'sd0;
            p <= 14'sd0;
            g1 <= 12'sd0;
            g2 <= 12'sd0;
            w_sign <= 1'b0;
            a_snap <= 10'sd0;
            z <= 24'd0;
            booth_one <= 5'd0;
            booth_two <= 5'd0;
            booth_neg <= 5'd0;
        end else begin
            x1 <= x;
            x2 <= x1;
            p <= p_next;
            g1 <= g_next;
            g2 <= g1;
            w_sign <= w[13];
            a_snap <= a;
            z <= z_next;
            booth_one <= booth_one_next;
            booth_two <= booth_two_next;
            booth_neg <= booth_neg_next;
        end
    end

    // lms step
    // acquisition on the numerator output, then tracking on the notch state; the numerator rule
    // has one equilibrium, near the strongest carrier, and the state rule then settles exactly on
    // whichever carrier the null has reached
    // the tick count goes on to 31 in tracking, and the shared check judges the channel there
    reg  [4:0]  tick_count;
    wire        vote = w_sign == x2[11];
    wire        acquiring = tick_count < 5'd15;
    wire        step_down = acquiring ? vote : y_older[13] == g1[11];
    wire [17:0] step_size = 18'd1 << mu_local;
    wire signed [18:0] step = step_down ? -$signed({1'b0, step_size}) : $signed({1'b0, step_size});
    wire signed [18:0] acc_sum = acc + step;
    wire acc_high = acc_sum[18:17] == 2'b01;
    wire acc_low = acc_sum[18:17] == 2'b10;
    wire signed [17:0] acc_next = acc_high ? 18'sh1FFFF : acc_low ? 18'sh20000 : acc_sum[17:0];

    assign count_full = tick_count >= 5'd31;

    // restart can stay high between valid samples, when coef_clk runs only for a coefficient
    // write, which wins
    always @(posedge coef_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= 18'sd128;
            tick_count <= 5'd0;
        end else if (coef_write) begin
            acc <= {coef_wdata, 8'h80};
            tick_count <= 5'd0;
        end else if (!freeze) begin
            acc <= acc_next;
            if (restart)
                tick_count <= 5'd0;
            else if (acquire_tick && !(tick_count >= 5'd31))
                tick_count <= tick_count + 5'd1;
        end
    end

    // partial products of -b * y[n-1]
    // each row also carries the negation bit of the digit below it
    wire [14:0] y_single = {y1[13], y1};
    wire [14:0] y_double = {y1, 1'b0};
    wire [119:0] partial;
    genvar digit;

    generate
        for (digit = 0; digit < 5; digit = digit + 1) begin : g_partial
            wire [14:0] magnitude = ({15{booth_one[digit]}} & y_single) | ({15{booth_two[digit]}} & y_double);
            wire [14:0] row = magnitude ^ {15{booth_neg[digit]}};
            if (digit == 0) begin : g_first
                assign partial[23:0] = {9'd0, ~row[14], row[13:0]};
            end else begin : g_other
                wire [23:0] row_negation = {23'd0, booth_neg[digit-1]};
                assign partial[24*digit +: 24] = ({9'd0, ~row[14], row[13:0]} << (2 * digit)) | (row_negation << (2 * digit - 2));
            end
        end
    endgenerate

    wire [23:0] row0 = partial[23:0];
    wire [23:0] row1 = partial[47:24];
    wire [23:0] row2 = partial[71:48];
    wire [23:0] row3 = partial[95:72];
    wire [23:0] row4 = partial[119:96];

    // carry-save tree
    wire [23:0] sum1a = z ^ row0 ^ row1;
    wire [23:0] carry1a = ((z & row0) | (z & row1) | (row0 & row1)) << 1;
    wire [23:0] sum1b = row2 ^ row3 ^ row4;
    wire [23:0] carry1b = ((row2 & row3) | (row2 & row4) | (row3 & row4)) << 1;
    wire [23:0] sum2 = sum1a ^ carry1a ^ sum1b;
    wire [23:0] carry2 = ((sum1a & carry1a) | (sum1a & sum1b) | (carry1a & sum1b)) << 1;
    wire [23:0] sum3 = sum2 ^ carry2 ^ carry1b;
    wire [23:0] carry3 = ((sum2 & carry2) | (sum2 & carry1b) | (carry2 & carry1b)) << 1;

    // output rounding, S + 32
    wire [23:0] u_total = sum3 + carry3;
    wire [17:0] u_full = u_total[23:6];
    wire u_overflow = (u_full[17:15] != 3'b000) && (u_full[17:15] != 3'b111);
    wire [15:0] u_next = u_overflow ? {u_full[17], {15{~u_full[17]}}} : u_full[15:0];

    // state rounding, S + 128
    // the extra 96 is added in carry-save form so both roundings share the tree
    wire [23:0] y_sum = sum3 ^ carry3 ^ 24'd96;
    wire [23:0] y_carry = ((sum3 & carry3) | ((sum3 | carry3) & 24'd96)) << 1;
    wire [23:0] y_total = y_sum + y_carry;
    wire [15:0] y_full = y_total[23:8];
    wire y_overflow = (y_full[15:13] != 3'b000) && (y_full[15:13] != 3'b111);
    wire [13:0] y_next = y_overflow ? {y_full[15], {13{~y_full[15]}}} : y_full[13:0];

    always @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            y1 <= 14'sd0;
            y2 <= 14'sd0;
            out_data <= 16'd0;
        end else begin
            y1 <= y_next;
            y2 <= y1;
            out_data <= u_next;
        end
    end

endmodule
