module stronsay_bft #(
    parameter NUM_BEAMS = 8
) (
    input  wire         clk,
    input  wire         apb_clk,
    input  wire         rst_n,
    input  wire         apb_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         smp_valid,
    input  wire [95:0]  smp_data,

    output reg          dly_valid,
    output reg  [127:0] dly_data,

    output wire         trg_valid,
    input  wire         trg_ready,
    output wire [63:0]  trg_data,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr
);

    // scan chains are stitched in the flow
    assign scan_out = 8'd0;

    // reset synchronizers
    wire clk_rst_n;
    wire apb_sync_rst_n;
    wire clk_ready_apb;

    sbft_reset_sync u_rst_clk (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (clk_rst_n)
    );

    sbft_reset_sync u_rst_apb (
        .clk       (apb_clk),
        .rst_in_n  (apb_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (apb_sync_rst_n)
    );

    // resets as levels on apb_clk
    // no reset clears these, so that the access control sees a fall of either reset only at an
    // apb_clk edge
    wire apb_running;

    sbft_sync u_clk_ready_apb (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (clk_ready_apb)
    );

    sbft_sync u_apb_running (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     (apb_rst_n),
        .q     (apb_running)
    );

    // input register
    reg        sample_valid;
    reg [95:0] sample_data;

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            sample_valid <= 1'b0;
            sample_data <= 96'd0;
        end else begin
            sample_valid <= smp_valid;
            sample_data <= smp_data;
        end
    end

    // configuration
    wire [1:0]              ksel;
    wire [2:0]              mu;
    wire [7:0]              freeze;
    wire [7:0]              coef_write;
    wire [9:0]              coef_wdata;
    wire [79:0]             coef;
    wire [87:0]             delay;
    wire [3:0]              shift;
    wire [NUM_BEAMS*24-1:0] sel;
    wire [2:0]              det_m;
    wire [3:0]              det_q;
    wire [5:0]              det_factor;
    wire [15:0]             holdoff;
    wire [NUM_BEAMS-1:0]    beam_enable;
    wire [NUM_BEAMS*24-1:0] start;
    wire [NUM_BEAMS-1:0]    noise_write;
    wire [23:0]             noise_wdata;
    wire [NUM_BEAMS*24-1:0] noise;
    wire                    overflow_clear;
    wire [15:0]             overflow;
    wire [31:0]             count;

    sbft_apb #(
        .NUM_BEAMS (NUM_BEAMS)
    ) u_apb (
        .apb_clk        (apb_clk),
        .apb_rst_n      (apb_sync_rst_n),
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .clk_ready_apb  (clk_ready_apb),
        .apb_running    (apb_running),
        .test_enable    (scan_en),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .ksel           (ksel),
        .mu             (mu),
        .freeze         (freeze),
        .coef_write     (coef_write),
        .coef_wdata     (coef_wdata),
        .coef           (coef),
        .delay          (delay),
        .shift          (shift),
        .sel            (sel),
        .det_m          (det_m),
        .det_q          (det_q),
        .det_factor     (det_factor),
        .holdoff        (holdoff),
        .beam_enable    (beam_enable),
        .start          (start),
        .noise_write    (noise_write),
        .noise_wdata    (noise_wdata),
        .noise          (noise),
        .overflow_clear (overflow_clear),
        .overflow       (overflow),
        .count          (count)
    );

    // acquisition ticks
    // the phase gains 2^MU a sample, so each notch's acquisition spans the same travel of its
    // accumulator at every MU
    reg  [2:0]  acquire_mu;
    reg  [14:0] acquire_phase;
    wire [15:0] acquire_next = {1'b0, acquire_phase} + (16'd1 << acquire_mu);
    wire        acquire_tick = sample_valid & acquire_next[15];

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            acquire_mu <= 3'd4;
            acquire_phase <= 15'd0;
        end else begin
            acquire_mu <= mu;
            if (sample_valid)
                acquire_phase <= acquire_next[14:0];
        end
    end

    // notches
    wire [7:0]   notch_valid;
    wire [127:0] notch_data;
    wire [7:0]   notch_full;
    wire [1:0]   notch_ksel;
    wire [39:0]  notch_x;
    wire [39:0]  notch_y;
    wire [7:0]   restart;

    sbft_notch u_notch_0 (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .test_enable  (scan_en),
        .in_valid     (sample_valid),
        .in_data      (sample_data[11:0]),
        .ksel         (ksel),
        .mu           (mu),
        .acquire_tick (acquire_tick),
        .restart      (restart[0]),
        .freeze       (freeze[0]),
        .coef_write   (coef_write[0]),
        .coef_wdata   (coef_wdata),
        .coef         (coef[9:0]),
        .count_full   (notch_full[0]),
        .check_ksel   (notch_ksel[1:0]),
        .check_x      (notch_x[4:0]),
        .check_y      (notch_y[4:0]),
        .out_valid    (notch_valid[0]),
        .out_data     (notch_data[15:0])
    );

    sbft_notch u_notch_1 (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .test_enable  (scan_en),
        .in_valid     (sample_valid),
        .in_data      (sample_data[23:12]),
        .ksel         (ksel),
        .mu           (mu),
        .acquire_tick (acquire_tick),
        .restart      (restart[1]),
        .freeze       (freeze[1]),
        .coef_write   (coef_write[1]),
        .coef_wdata   (coef_wdata),
        .coef         (coef[19:10]),
        .count_full   (notch_full[1]),
        .check_ksel   (),
        .check_x      (notch_x[9:5]),
        .check_y      (notch_y[9:5]),
        .out_valid    (notch_valid[1]),
        .out_data     (notch_data[31:16])
    );

    sbft_notch u_notch_2 (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .test_enable  (scan_en),
        .in_valid     (sample_valid),
        .in_data      (sample_data[35:24]),
        .ksel         (ksel),
        .mu           (mu),
        .acquire_tick (acquire_tick),
        .restart      (restart[2]),
        .freeze       (freeze[2]),
        .coef_write   (coef_write[2]),
        .coef_wdata   (coef_wdata),
        .coef         (coef[29:20]),
        .count_full   (notch_full[2]),
        .check_ksel   (),
        .check_x      (notch_x[14:10]),
        .check_y      (notch_y[14:10]),
        .out_valid    (notch_valid[2]),
        .out_data     (notch_data[47:32])
    );

    sbft_notch u_notch_3 (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .test_enable  (scan_en),
        .in_valid     (sample_valid),
        .in_data      (sample_data[47:36]),
        .ksel         (ksel),
        .mu           (mu),
        .acquire_tick (acquire_tick),
        .restart      (restart[3]),
        .freeze       (freeze[3]),
        .coef_write   (coef_write[3]),
        .coef_wdata   (coef_wdata),
        .coef         (coef[39:30]),
        .count_full   (notch_full[3]),
        .check_ksel   (),
        .check_x      (notch_x[19:15]),
        .check_y      (notch_y[19:15]),
        .out_valid    (notch_valid[3]),
        .out_data     (notch_data[63:48])
    );

    sbft_notch u_notch_4 (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .test_enable  (scan_en),
        .in_valid     (sample_valid),
        .in_data      (sample_data[59:48]),
        .ksel         (ksel),
        .mu           (mu),
        .acquire_tick (acquire_tick),
        .restart      (restart[4]),
        .freeze       (freeze[4]),
        .coef_write   (coef_write[4]),
        .coef_wdata   (coef_wdata),
        .coef         (coef[49:40]),
        .count_full   (notch_full[4]),
        .check_ksel   (),
        .check_x      (notch_x[24:20]),
        .check_y      (notch_y[24:20]),
        .out_valid    (notch_valid[4]),
        .out_data     (notch_data[79:64])
    );

    sbft_notch u_notch_5 (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .test_enable  (scan_en),
        .in_valid     (sample_valid),
        .in_data      (sample_data[71:60]),
        .ksel         (ksel),
        .mu           (mu),
        .acquire_tick (acquire_tick),
        .restart      (restart[5]),
        .freeze       (freeze[5]),
        .coef_write   (coef_write[5]),
        .coef_wdata   (coef_wdata),
        .coef         (coef[59:50]),
        .count_full   (notch_full[5]),
        .check_ksel   (),
        .check_x      (notch_x[29:25]),
        .check_y      (notch_y[29:25]),
        .out_valid    (notch_valid[5]),
        .out_data     (notch_data[95:80])
    );

    sbft_notch u_notch_6 (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .test_enable  (scan_en),
        .in_valid     (sample_valid),
        .in_data      (sample_data[83:72]),
        .ksel         (ksel),
        .mu           (mu),
        .acquire_tick (acquire_tick),
        .restart      (restart[6]),
        .freeze       (freeze[6]),
        .coef_write   (coef_write[6]),
        .coef_wdata   (coef_wdata),
        .coef         (coef[69:60]),
        .count_full   (notch_full[6]),
        .check_ksel   (),
        .check_x      (notch_x[34:30]),
        .check_y      (notch_y[34:30]),
        .out_valid    (notch_valid[6]),
        .out_data     (notch_data[111:96])
    );

    sbft_notch u_notch_7 (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .test_enable  (scan_en),
        .in_valid     (sample_valid),
        .in_data      (sample_data[95:84]),
        .ksel         (ksel),
        .mu           (mu),
        .acquire_tick (acquire_tick),
        .restart      (restart[7]),
        .freeze       (freeze[7]),
        .coef_write   (coef_write[7]),
        .coef_wdata   (coef_wdata),
        .coef         (coef[79:70]),
        .count_full   (notch_full[7]),
        .check_ksel   (),
        .check_x      (notch_x[39:35]),
        .check_y      (notch_y[39:35]),
        .out_valid    (notch_valid[7]),
        .out_data     (notch_data[127:112])
    );

    // notch check
    // the check reads x[n-2] and sat_12(y[n-2]) of the channel under check when sample n is in the
    // input register, as the lms step of the same sample does, and its restart acts on that step's
    // count update
    wire check_clk;

    sbft_clock_gate u_gate_check (
        .clk         (clk),
        .enable      (sample_valid),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    reg  [10:0] check_phase;
    reg  [3:0]  step_y_mag;
    reg  [9:0]  step_e_power;
    reg  [1:0]  step_ksel;
    reg  signed [19:0] check_sum;
    reg         check_ok;
    wire [2:0]  check_channel = check_phase[10:8];
    wire        check_first = check_phase[7:0] == 8'd0;
    wire        check_last = &check_phase[7:0];

    // channel under check: X and Y, x[n-2] and sat_12(y[n-2]) in units of 128 counts rounded down,
    // -16 to 15
    wire [4:0] check_x = notch_x[5*check_channel +: 5];
    wire [4:0] check_y = notch_y[5*check_channel +: 5];
    wire check_settled = notch_full[check_channel] & ~freeze[check_channel];

    // |Y| rounded down, 0 to 15: Y's low bits, inverted when Y is negative, as Y (Y + 1) is the same
    // for Y and -1 - Y
    wire [3:0] y_mag = check_y[3:0] ^ {4{check_y[4]}};
    // |X - Y|, 0 to 31
    wire signed [5:0] e_diff = $signed({check_x[4], check_x}) - $signed({check_y[4], check_y});
    wire [4:0] e_mag = e_diff[5] ? 5'd0 - e_diff[4:0] : e_diff[4:0];

    // (X - Y)^2, 0 to 961
    wire [9:0] e_power = e_mag * e_mag;

    // the step register holds |Y| and (X - Y)^2 of the previous sample and its k, so the sum after
    // a window's sample i holds the steps of its samples 0 to i - 1; Y (Y + 1) is formed after the
    // register, beside the weighting of (X - Y)^2
    // k is channel 0's local copy, the same in every notch, as for the numerator of the same sample
    always @(posedge check_clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            step_y_mag <= 4'd0;
            step_e_power <= 10'd0;
            step_ksel <= 2'd0;
        end else begin
            step_y_mag <= y_mag;
            step_e_power <= e_power;
            step_ksel <= notch_ksel[1:0];
        end
    end

    // the step 8 Y (Y + 1) - m (X - Y)^2 with m = 32, 20, 18 and 20 at k = 1 to 4, that is
    // 16 (X - Y)^2 plus 16, 4, 2 or 4 times (X - Y)^2, from -30,752 to 1,920
    reg [14:0] e_part;

    always @(*) begin
        case (step_ksel)
            2'd0: e_part = {1'b0, step_e_power, 4'd0};
            2'd2: e_part = {4'd0, step_e_power, 1'd0};
            default: e_part = {3'd0, step_e_power, 2'd0};
        endcase
    end

    wire [14:0] e_weighted = {1'b0, step_e_power, 4'd0} + e_part;
    // Y (Y + 1), 0 to 240
    wire [7:0] step_y_power = {4'd0, step_y_mag} * ({4'd0, step_y_mag} + 8'd1);
    wire signed [15:0] check_step = $signed({5'd0, step_y_power, 3'd0}) - $signed({1'b0, e_weighted});

    // the sum is 20 bits and stops at -2^19: the window's other steps, at most 253 of 1,920, cannot
    // bring it from there above 0, so its sign at the decision is that of the exact sum
    wire signed [20:0] check_add = {check_sum[19], check_sum} + {{5{check_step[15]}}, check_step};
    wire check_floor = check_add[20] & ~check_add[19];
    wire signed [19:0] check_next = check_first ? 20'sd0 : check_floor ? -20'sd524288 : check_add[19:0];

    // decision at the window's last sample, from the registered sum of the steps of its first 254
    // samples: above 0 where the output's power passes m / 8 of the power of the input less the
    // output, as it does when a carrier well above the one at the null passes the notch
    wire check_over = ~check_sum[19] & |check_sum[18:0];

    wire check_restart = check_last & check_ok & check_settled & check_over;

    assign restart = {7'd0, check_restart} << check_channel;

    always @(posedge check_clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            check_phase <= 11'd0;
            check_sum <= 20'sd0;
            check_ok <= 1'b0;
        end else begin
            check_phase <= check_phase + 11'd1;
            check_sum <= check_next;
            if (check_first)
                check_ok <= check_settled;
        end
    end

    // every notch carries the same valid, so the copies merge in synthesis
    wire filtered_valid = &notch_valid;

    // delay buffers
    wire [3:0]   dbuf_valid;
    wire [127:0] dbuf_data;

    sbft_dbuf u_dbuf_0 (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .test_enable (scan_en),
        .scan_mode   (scan_mode),
        .in_valid    (filtered_valid),
        .in_data_a   (notch_data[15:0]),
        .in_data_b   (notch_data[31:16]),
        .delay_a     (delay[10:0]),
        .delay_b     (delay[21:11]),
        .out_valid   (dbuf_valid[0]),
        .out_data_a  (dbuf_data[15:0]),
        .out_data_b  (dbuf_data[31:16])
    );

    sbft_dbuf u_dbuf_1 (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .test_enable (scan_en),
        .scan_mode   (scan_mode),
        .in_valid    (filtered_valid),
        .in_data_a   (notch_data[47:32]),
        .in_data_b   (notch_data[63:48]),
        .delay_a     (delay[32:22]),
        .delay_b     (delay[43:33]),
        .out_valid   (dbuf_valid[1]),
        .out_data_a  (dbuf_data[47:32]),
        .out_data_b  (dbuf_data[63:48])
    );

    sbft_dbuf u_dbuf_2 (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .test_enable (scan_en),
        .scan_mode   (scan_mode),
        .in_valid    (filtered_valid),
        .in_data_a   (notch_data[79:64]),
        .in_data_b   (notch_data[95:80]),
        .delay_a     (delay[54:44]),
        .delay_b     (delay[65:55]),
        .out_valid   (dbuf_valid[2]),
        .out_data_a  (dbuf_data[79:64]),
        .out_data_b  (dbuf_data[95:80])
    );

    sbft_dbuf u_dbuf_3 (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .test_enable (scan_en),
        .scan_mode   (scan_mode),
        .in_valid    (filtered_valid),
        .in_data_a   (notch_data[111:96]),
        .in_data_b   (notch_data[127:112]),
        .delay_a     (delay[76:66]),
        .delay_b     (delay[87:77]),
        .out_valid   (dbuf_valid[3]),
        .out_data_a  (dbuf_data[111:96]),
        .out_data_b  (dbuf_data[127:112])
    );

    // delayed sample output registers
    // the delay buffers already hold their data at zero while not valid
    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            dly_valid <= 1'b0;
            dly_data <= 128'd0;
        end else begin
            dly_valid <= &dbuf_valid;
            dly_data <= dbuf_data;
        end
    end

    // crosspoint
    wire                   beam_valid;
    wire [NUM_BEAMS*9-1:0] beam_sum;

    sbft_xpoint #(
        .NUM_BEAMS (NUM_BEAMS)
    ) u_xpoint (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .test_enable (scan_en),
        .in_valid    (filtered_valid),
        .in_data     (notch_data),
        .shift       (shift),
        .sel         (sel),
        .out_valid   (beam_valid),
        .out_sum     (beam_sum)
    );

    // detectors
    wire [NUM_BEAMS-1:0]    detector_valid;
    wire [NUM_BEAMS-1:0]    detector_trig;
    wire [NUM_BEAMS*24-1:0] detector_power;

    genvar b;

    generate
        for (b = 0; b < NUM_BEAMS; b = b + 1) begin : beam
            sbft_detector u_detector (
                .clk         (clk),
                .rst_n       (clk_rst_n),
                .test_enable (scan_en),
                .in_valid    (beam_valid),
                .in_sum      (beam_sum[9*b+8:9*b]),
                .enable      (beam_enable[b]),
                .m           (det_m),
                .q           (det_q),
                .factor      (det_factor),
                .holdoff     (holdoff),
                .start       (start[24*b+23:24*b]),
                .noise_write (noise_write[b]),
                .noise_wdata (noise_wdata),
                .noise       (noise[24*b+23:24*b]),
                .out_valid   (detector_valid[b]),
                .out_trig    (detector_trig[b]),
                .out_power   (detector_power[24*b+23:24*b])
            );
        end
    endgenerate

    // trigger records
    sbft_trigger #(
        .NUM_BEAMS (NUM_BEAMS)
    ) u_trigger (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .test_enable    (scan_en),
        .in_valid       (&detector_valid),
        .in_trig        (detector_trig),
        .in_power       (detector_power),
        .overflow_clear (overflow_clear),
        .overflow       (overflow),
        .count          (count),
        .trg_valid      (trg_valid),
        .trg_ready      (trg_ready),
        .trg_data       (trg_data)
    );

endmodule
