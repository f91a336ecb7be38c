module sbft_apb #(
    parameter NUM_BEAMS = 8
) (
    input  wire                      apb_clk,
    input  wire                      apb_rst_n,
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      clk_ready_apb,
    input  wire                      apb_running,
    input  wire                      test_enable,

    input  wire                      apb_psel,
    input  wire                      apb_penable,
    input  wire                      apb_pwrite,
    input  wire [11:0]               apb_paddr,
    input  wire [31:0]               apb_pwdata,
    output reg  [31:0]               apb_prdata,
    output reg                       apb_pready,
    output reg                       apb_pslverr,

    output wire [1:0]                ksel,
    output wire [2:0]                mu,
    output wire [7:0]                freeze,
    output wire [7:0]                coef_write,
    output wire [9:0]                coef_wdata,
    input  wire [79:0]               coef,
    output wire [87:0]               delay,
    output wire [3:0]                shift,
    output wire [NUM_BEAMS*24-1:0]   sel,
    output wire [2:0]                det_m,
    output wire [3:0]                det_q,
    output wire [5:0]                det_factor,
    output wire [15:0]               holdoff,
    output wire [NUM_BEAMS-1:0]      beam_enable,
    output wire [NUM_BEAMS*24-1:0]   start,
    output wire [NUM_BEAMS-1:0]      noise_write,
    output wire [23:0]               noise_wdata,
    input  wire [NUM_BEAMS*24-1:0]   noise,
    output wire                      overflow_clear,
    input  wire [15:0]               overflow,
    input  wire [31:0]               count
);

    wire        acknowledge;
    wire [31:0] response_data;
    wire        response_error;

    // acknowledge synchronizer
    // no reset, so that an APB reset does not reach request_seen between apb_clk edges
    wire acknowledge_sync;

    sbft_sync u_acknowledge_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // access control
    // an access is taken in its access phase, and apb_pready masks the cycle in which the
    // finished access still holds apb_psel and apb_penable high
    reg busy;
    reg request;

    wire take = apb_psel & apb_penable & ~busy & ~apb_pready;
    wire active = take | busy;
    wire abort = active & ~clk_ready_apb;
    wire finish = busy & request & acknowledge_sync & clk_ready_apb;
    wire complete = abort | finish;

    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            busy <= 1'b0;
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            busy <= active & ~complete;
            request <= active & clk_ready_apb & ~acknowledge_sync;
            apb_pready <= complete;
            apb_pslverr <= abort | (finish & response_error);
        end
    end

    // request as the holding registers see it
    // an APB reset clears request at once, while the clk side may still capture it for two clk
    // edges; this copy falls only through apb_running, at an apb_clk edge, so no load follows a
    // fall of request within one apb_clk period
    reg request_seen;

    always @(posedge apb_clk)
        request_seen <= apb_running & active & clk_ready_apb & ~acknowledge_sync;

    // access holding registers
    // these are not reset and load at a take while request_seen is low
    wire hold_load = take & ~request_seen;
    wire hold_clk;

    sbft_clock_gate u_hold_gate (
        .clk         (apb_clk),
        .enable      (hold_load),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    reg [11:0] hold_address;
    reg        hold_write;
    reg [31:0] hold_wdata;

    always @(posedge hold_clk) begin
        hold_address <= apb_paddr;
        hold_write <= apb_pwrite;
        hold_wdata <= apb_pwdata;
    end

    // read data
    wire prdata_clk;

    sbft_clock_gate u_prdata_gate (
        .clk         (apb_clk),
        .enable      (finish),
        .test_enable (test_enable),
        .gated_clk   (prdata_clk)
    );

    always @(posedge prdata_clk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            apb_prdata <= 32'd0;
        else
            apb_prdata <= response_data;
    end

    // register file
    sbft_regs #(
        .NUM_BEAMS (NUM_BEAMS)
    ) u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .request         (request),
        .request_address (hold_address),
        .request_write   (hold_write),
        .request_wdata   (hold_wdata),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error),
        .ksel            (ksel),
        .mu              (mu),
        .freeze          (freeze),
        .coef_write      (coef_write),
        .coef_wdata      (coef_wdata),
        .coef            (coef),
        .delay           (delay),
        .shift           (shift),
        .sel             (sel),
        .det_m           (det_m),
        .det_q           (det_q),
        .det_factor      (det_factor),
        .holdoff         (holdoff),
        .beam_enable     (beam_enable),
        .start           (start),
        .noise_write     (noise_write),
        .noise_wdata     (noise_wdata),
        .noise           (noise),
        .overflow_clear  (overflow_clear),
        .overflow        (overflow),
        .count           (count)
    );

    // crossing checks
    // both run at clk, the faster clock, and compare the held data with their value at the clk edge
    // before, so that a change meets the window as it stood when the data changed and the load that
    // raises request or acknowledge is not counted
    // apb_psel keeps out the time before the first access, in which these registers and $past start
    // at random values

    // held access, from the rise of request until the second stage of the request synchronizer in
    // u_regs falls, its two stages being request one and two clk edges before, without their reset
    always @(posedge clk)
        access_held: assert (!(apb_psel && ($past(request) || $past(request, 2))
                               && {hold_address, hold_write, hold_wdata} != $past({hold_address, hold_write, hold_wdata})));

    // response, from the rise of acknowledge until acknowledge_sync falls, the first stage holding
    // acknowledge as it was at the last apb_clk edge, which with apb_clk at 50 MHz and clk at 120 or
    // 135 MHz lies within the last three clk edges
    always @(posedge clk)
        response_held: assert (!(apb_psel && ($past(acknowledge) || $past(acknowledge, 2) || $past(acknowledge, 3)
                                              || $past(acknowledge_sync))
                                 && {response_data, response_error} != $past({response_data, response_error})));

endmodule
