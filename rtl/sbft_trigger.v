module sbft_trigger #(
    parameter NUM_BEAMS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    test_enable,
    input  wire                    in_valid,
    input  wire [NUM_BEAMS-1:0]    in_trig,
    input  wire [NUM_BEAMS*24-1:0] in_power,
    input  wire                    overflow_clear,
    output wire [15:0]             overflow,
    output wire [31:0]             count,
    output wire                    trg_valid,
    input  wire                    trg_ready,
    output wire [63:0]             trg_data
);

    // the peak is taken over two halves of the beams in two record stages
    localparam LOWER_BEAMS = (NUM_BEAMS + 1) / 2;
    localparam UPPER_BEAMS = NUM_BEAMS - LOWER_BEAMS;

    reg                 pair_stage_valid;
    reg                 pair_valid;
    reg                 record_stage_valid;
    reg                 record_valid;
    reg [NUM_BEAMS-1:0] last_trig;
    reg [NUM_BEAMS-1:0] pair_mask;
    reg [NUM_BEAMS-1:0] record_mask;
    reg [19:0]          record_peak_lower;
    reg [19:0]          record_peak_upper;
    reg [31:0]          sample_count;
    reg [15:0]          overflow_count;

    reg        head_valid;
    reg [63:0] head;
    reg [63:0] entry_0;
    reg [63:0] entry_1;
    reg [63:0] entry_2;
    reg [1:0]  read_pointer;
    reg [1:0]  write_pointer;
    reg [1:0]  stored;

    wire trig_clk;
    wire pair_clk;
    wire record_clk;
    wire count_clk;
    wire overflow_clk;
    wire head_clk;
    wire entry_0_clk;
    wire entry_1_clk;
    wire entry_2_clk;

    genvar b;
    genvar i;

    // rising trigger flags
    wire [NUM_BEAMS-1:0] trig_rise = in_trig & ~last_trig;
    wire new_record = in_valid & (|trig_rise);

    sbft_clock_gate u_trig_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (trig_clk)
    );

    always @(posedge trig_clk or negedge rst_n) begin
        if (!rst_n)
            last_trig <= {NUM_BEAMS{1'b0}};
        else
            last_trig <= in_trig;
    end

    // partial peaks over the masked beams
    // the first level of each half is registered with the mask, the rest is rounded in the record stage
    wire [NUM_BEAMS*24-1:0] masked_power;
    wire [19:0] peak_lower;
    wire [19:0] peak_upper;

    generate
        for (b = 0; b < NUM_BEAMS; b = b + 1) begin : mask
            assign masked_power[24*b+23:24*b] = in_power[24*b+23:24*b] & {24{in_trig[b]}};
        end

        for (i = 0; i < 2; i = i + 1) begin : half
            localparam BASE = i * LOWER_BEAMS;
            localparam SIZE = (i == 0) ? LOWER_BEAMS : UPPER_BEAMS;
            wire [24*8-1:0] leaf;
            wire [24*4-1:0] level_1;
            reg  [24*4-1:0] level_1_held;
            wire [24*2-1:0] level_2;
            wire [23:0] peak;
            wire [20:0] peak_rounded;
            wire [19:0] peak_field;

            for (b = 0; b < 8; b = b + 1) begin : leaves
                if (b < SIZE) begin : used
                    assign leaf[24*b+23:24*b] = masked_power[24*(BASE+b)+23:24*(BASE+b)];
                end else begin : unused
                    assign leaf[24*b+23:24*b] = 24'd0;
                end
            end

            for (b = 0; b < 4; b = b + 1) begin : node_1
                wire [23:0] left = leaf[48*b+23:48*b];
                if (2 * b + 1 < SIZE) begin : pair
                    wire [23:0] right = leaf[48*b+47:48*b+24];
                    assign level_1[24*b+23:24*b] = (right > left) ? right : left;
                end else begin : single
                    assign level_1[24*b+23:24*b] = left;
                end
            end

            always @(posedge pair_clk or negedge rst_n) begin
                if (!rst_n)
                    level_1_held <= 96'd0;
                else
                    level_1_held <= level_1;
            end

            for (b = 0; b < 2; b = b + 1) begin : node_2
                wire [23:0] left = level_1_held[48*b+23:48*b];
                if (4 * b + 2 < SIZE) begin : pair
                    wire [23:0] right = level_1_held[48*b+47:48*b+24];
                    assign level_2[24*b+23:24*b] = (right > left) ? right : left;
                end else begin : single
                    assign level_2[24*b+23:24*b] = left;
                end
            end

            if (4 < SIZE) begin : pair
                assign peak = (level_2[47:24] > level_2[23:0]) ? level_2[47:24] : level_2[23:0];
            end else begin : single
                assign peak = level_2[23:0];
            end

            // rounding before the last comparison gives the same peak, as rnd is monotonic
            assign peak_rounded = {1'b0, peak[23:4]} + {20'd0, peak[3]};
            assign peak_field = peak_rounded[20] ? 20'hfffff : peak_rounded[19:0];
        end
    endgenerate

    assign peak_lower = half[0].peak_field;
    assign peak_upper = half[1].peak_field;

    // pair and record stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_stage_valid <= 1'b0;
            pair_valid <= 1'b0;
            record_stage_valid <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            pair_stage_valid <= in_valid;
            pair_valid <= new_record;
            record_stage_valid <= pair_stage_valid;
            record_valid <= pair_valid;
        end
    end

    sbft_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (new_record),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n)
            pair_mask <= {NUM_BEAMS{1'b0}};
        else
            pair_mask <= in_trig;
    end

    sbft_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_mask <= {NUM_BEAMS{1'b0}};
            record_peak_lower <= 20'd0;
            record_peak_upper <= 20'd0;
        end else begin
            record_mask <= pair_mask;
            record_peak_lower <= peak_lower;
            record_peak_upper <= peak_upper;
        end
    end

    // sample counter
    // it counts a sample as it leaves the record stage, so it holds the index of the sample in that stage
    sbft_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (record_stage_valid),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
            sample_count <= 32'd0;
        else
            sample_count <= sample_count + 32'd1;
    end

    // record assembly
    wire [19:0] peak_field = (record_peak_upper > record_peak_lower) ? record_peak_upper : record_peak_lower;
    wire [NUM_BEAMS+11:0] mask_padded = {12'd0, record_mask};
    wire [11:0] mask_field = mask_padded[11:0];
    wire [63:0] record = {mask_field, sample_count, peak_field};

    // record fifo
    // the head and three entries hold four records, and trg_ready acts on the head in the same cycle
    wire full = head_valid & (stored == 2'd3);
    wire accept = record_valid & ~full;
    wire drop = record_valid & full;
    wire transfer = head_valid & trg_ready;
    wire head_free = transfer | ~head_valid;
    wire stored_any = |stored;
    wire entry_read = transfer & stored_any;
    wire entry_write = accept & ~(head_free & ~stored_any);
    wire head_load = head_free & (stored_any | record_valid);

    reg [63:0] entry_out;

    always @(*) begin
        case (read_pointer)
            2'd0: entry_out = entry_0;
            2'd1: entry_out = entry_1;
            default: entry_out = entry_2;
        endcase
    end

    sbft_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n)
            head <= 64'd0;
        else
            head <= stored_any ? entry_out : record;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            stored <= 2'd0;
        end else begin
            if (head_free)
                head_valid <= stored_any | record_valid;
            if (entry_read)
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            if (entry_write)
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            stored <= stored + {1'b0, entry_write} - {1'b0, entry_read};
        end
    end

    sbft_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (entry_write & (write_pointer == 2'd0)),
        .test_enable (test_enable),
        .gated_clk   (entry_0_clk)
    );

    sbft_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (entry_write & (write_pointer == 2'd1)),
        .test_enable (test_enable),
        .gated_clk   (entry_1_clk)
    );

    sbft_clock_gate u_entry_2_gate (
        .clk         (clk),
        .enable      (entry_write & (write_pointer == 2'd2)),
        .test_enable (test_enable),
        .gated_clk   (entry_2_clk)
    );

    always @(posedge entry_0_clk or negedge rst_n) begin
        if (!rst_n)
            entry_0 <= 64'd0;
        else
            entry_0 <= record;
    end

    always @(posedge entry_1_clk or negedge rst_n) begin
        if (!rst_n)
            entry_1 <= 64'd0;
        else
            entry_1 <= record;
    end

    always @(posedge entry_2_clk or negedge rst_n) begin
        if (!rst_n)
            entry_2 <= 64'd0;
        else
            entry_2 <= record;
    end

    // overflow counter
    wire overflow_step = drop & ~(&overflow_count);

    sbft_clock_gate u_overflow_gate (
        .clk         (clk),
        .enable      (overflow_clear | overflow_step),
        .test_enable (test_enable),
        .gated_clk   (overflow_clk)
    );

    always @(posedge overflow_clk or negedge rst_n) begin
        if (!rst_n)
            overflow_count <= 16'd0;
        else if (overflow_clear)
            overflow_count <= 16'd0;
        else
            overflow_count <= overflow_count + 16'd1;
    end

    assign overflow = overflow_count;
    assign count = sample_count;
    assign trg_valid = head_valid;
    assign trg_data = head;

endmodule
