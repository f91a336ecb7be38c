`timescale 1ns/1ps

module stronsay_bft_tb;

    localparam int MAX_CMD = 32768;
    localparam int MAX_DLY = 16384;
    localparam int MAX_TRG = 4096;
    localparam int MAX_SMP = 65536;
    localparam int ASYNC_LATE = 28;
    int trigger_latency = 11;
    localparam int DBUF_START = 1024;
    localparam real RESET_NS = 80.0;
    localparam real APB_PERIOD_NS = 20.0;
    localparam real DRIVE_NS = 1.0;

    localparam int OP_SAMPLE = 0;
    localparam int OP_GAP = 1;
    localparam int OP_WRITE = 2;
    localparam int OP_READ = 3;
    localparam int OP_AWRITE = 4;
    localparam int OP_AREAD = 5;
    localparam int OP_WAIT = 6;
    localparam int OP_READY = 7;
    localparam int OP_RESET = 8;
    localparam int OP_MEASURE = 9;
    localparam int OP_REPEAT = 10;
    localparam int OP_HEADER = 8'hFE;
    localparam int OP_END = 8'hFF;

    localparam int RD_ERR = 1;
    localparam int RD_OVF = 2;
    localparam int RD_ANYERR = 4;
    localparam int RD_NODATA = 8;
    localparam int RD_EITHER = 16;

    localparam int RST_CLK = 1;
    localparam int RST_APB = 2;
    localparam int RST_TRAFFIC = 4;
    localparam int RST_PROBE = 8;
    localparam int RST_HOLD = 16;
    localparam int RST_ARMED = 32;

    // ports
    logic clk = 0;
    logic apb_clk = 0;
    logic rst_n = 1;
    logic apb_rst_n = 1;

    // outputs are judged only once the power-on reset has acted, since gate-level runs start at random
    bit powered_up = 0;
    logic scan_en = 0;
    logic scan_mode = 0;
    logic [7:0] scan_in = 0;
    wire [7:0] scan_out;
    logic smp_valid = 0;
    logic [95:0] smp_data = 0;
    wire dly_valid;
    wire [127:0] dly_data;
    wire trg_valid;
    logic trg_ready = 0;
    wire [63:0] trg_data;
    logic apb_psel = 0;
    logic apb_penable = 0;
    logic apb_pwrite = 0;
    logic [11:0] apb_paddr = 0;
    logic [31:0] apb_pwdata = 0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    stronsay_bft dut (
        .clk         (clk),
        .apb_clk     (apb_clk),
        .rst_n       (rst_n),
        .apb_rst_n   (apb_rst_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .dly_valid   (dly_valid),
        .dly_data    (dly_data),
        .trg_valid   (trg_valid),
        .trg_ready   (trg_ready),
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

    // vectors
    logic [167:0] cmd_mem [0:MAX_CMD-1];
    logic [167:0] dly_mem [0:MAX_DLY-1];
    logic [63:0] trg_mem [0:MAX_TRG-1];
    string test_name;
    int dly_total;
    int trg_total;
    int cmd_total;
    int vector_beams;

    // run state
    real period_ns = 8.333;
    int seed = 1;
    longint cyc = 0;
    longint apb_cyc = 0;
    int errors = 0;
    bit finishing = 0;
    string first_error = "";

    // per segment sample bookkeeping
    int nsmp = 0;
    longint t_in [0:MAX_SMP-1];
    logic [95:0] in_data [0:MAX_SMP-1];
    bit dly_match [0:MAX_SMP-1];
    bit rec_expected [0:MAX_SMP-1];
    bit rec_good [0:MAX_SMP-1];
    int seg_dly_count = 0;
    int seg_dly_end = 0;
    int dly_ptr = 0;
    int dly_repeat = 0;
    int rec_sched_ptr = 0;
    int seg_rec_end = 0;
    longint dly_latency = -1;
    bit in_reset = 0;

    // shadow of the record fifo
    int arrival [0:63];
    int fifo_queue [0:3];
    int fifo_count = 0;
    longint head_since = 0;
    int ovf_min = 0;
    int ovf_max = 0;
    int ready_mode = 0;
    int ready_percent = 50;

    // counters
    int dly_compared = 0;
    int dly_dont_care = 0;
    int dly_in_runs = 0;
    int rec_received = 0;
    int rec_dropped = 0;
    int rec_lost_reset = 0;
    int dly_lost_reset = 0;
    int apb_count = 0;
    int apb_errors_seen = 0;
    int max_trigger_latency = 0;
    int resets_done = 0;

    // rejection measurements
    int meas_count = 0;
    int meas_label [0:15];
    int meas_first [0:15];
    int meas_last [0:15];
    int meas_min [0:15];
    bit meas_done [0:15];
    real meas_in [0:15][0:7];
    real meas_out [0:15][0:7];

    // apb queue
    typedef struct {
        bit write;
        logic [11:0] addr;
        logic [31:0] data;
        logic [31:0] low;
        logic [31:0] high;
        int flags;
        bit in_traffic;
        int issue;
        bit abort_on_reset;
        bit done;
        bit started;
        bit chained;
        bit back_to_back;
        bit slverr;
        logic [31:0] rdata;
        longint start_apb;
        longint finish_apb;
    } access_t;
    access_t queue [0:63];
    int queue_head = 0;
    int queue_tail = 0;
    bit apb_busy = 0;

    // apb_clk cycle of apb_pready, counting the setup phase as cycle 0, and one cycle later when the setup phase
    // directly follows the previous apb_pready
    localparam int PREADY_CYCLE = 7;
    localparam int ACCESS_SETTLE = 4;
    int pready_earliest [0:1] = '{1000, 1000};
    int pready_latest [0:1] = '{0, 0};
    int access_timed = 0;
    int apb_back_to_back = 0;
    longint reset_event_apb = 0;

    // APB-side resets in mid-access: the cycles from the setup phase to apb_pready, five phase classes of the setup
    // phase's apb_clk edge against clk (an apb_clk period is 2.4 clk periods), and the cycle of apb_pready of an
    // access held through the reset
    localparam int APB_RESET_CYCLES = 8;
    localparam int APB_RESET_PHASES = 5;
    localparam int HELD_PREADY_CYCLE = 8;
    realtime clk_edge_ns = 0.0;
    int apb_reset_cases = 0;
    int first_performed = 0;
    int first_dropped = 0;

    function automatic void error(string message);
        if (finishing)
            return;
        errors++;
        if (errors == 1)
            first_error = message;
        if (errors <= 12)
            $display("ERROR t=%0t %s", $realtime, message);
        if (errors >= 40)
            finish_run();
    endfunction

    // clocks
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        #1.3;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #3.71;
        forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
    end

    always @(posedge clk)
        cyc <= cyc + 1;

    always @(posedge clk)
        clk_edge_ns = $realtime;

    always @(posedge apb_clk)
        apb_cyc <= apb_cyc + 1;

    // watchdog
    initial begin
        #20ms;
        error("watchdog: run did not finish in 20 ms of simulated time");
        finish_run();
    end

    // apb master
    function automatic int enqueue(bit write, logic [11:0] addr, logic [31:0] data, logic [31:0] low,
                                   logic [31:0] high, int flags, bit in_traffic, bit abort_on_reset);
        int slot;
        slot = queue_tail % 64;
        queue[slot].write = write;
        queue[slot].addr = addr;
        queue[slot].data = data;
        queue[slot].low = low;
        queue[slot].high = high;
        queue[slot].flags = flags;
        queue[slot].in_traffic = in_traffic;
        queue[slot].issue = nsmp;
        queue[slot].abort_on_reset = abort_on_reset;
        queue[slot].done = 0;
        queue[slot].started = 0;
        queue[slot].chained = 0;
        queue[slot].slverr = 0;
        queue_tail++;
        if (write && addr == 12'h018)
            ovf_max = 0;
        return slot;
    endfunction

    function automatic void check_access(int slot, logic [31:0] rdata, logic slverr);
        access_t entry;
        bit data_ok;
        entry = queue[slot];
        if (!(entry.flags & RD_ANYERR) && slverr !== ((entry.flags & RD_ERR) != 0))
            error($sformatf("apb %s 0x%03h: pslverr %0d, expected %0d", entry.write ? "write" : "read",
                            entry.addr, slverr, (entry.flags & RD_ERR) != 0));
        if (entry.write && entry.addr == 12'h018 && !slverr)
            ovf_min = 0;
        if (entry.write || (entry.flags & RD_NODATA))
            return;
        if (entry.flags & RD_OVF)
            data_ok = rdata >= ovf_min && rdata <= ovf_max;
        else if (entry.flags & RD_EITHER)
            data_ok = rdata == entry.low || rdata == entry.high;
        else
            data_ok = rdata >= entry.low && rdata <= entry.high;
        if (!data_ok || ^rdata === 1'bx) begin
            if (entry.flags & RD_OVF)
                error($sformatf("apb read OVERFLOW: 0x%08h, expected %0d to %0d", rdata, ovf_min, ovf_max));
            else if (entry.low == entry.high)
                error($sformatf("apb read 0x%03h: 0x%08h, expected 0x%08h", entry.addr, rdata, entry.low));
            else
                error($sformatf("apb read 0x%03h: 0x%08h, expected 0x%08h or 0x%08h%s", entry.addr, rdata,
                                entry.low, entry.high, (entry.flags & RD_EITHER) ? "" : " or between"));
        end
    endfunction

    always @(rst_n or apb_rst_n)
        reset_event_apb = apb_cyc;

    // accesses that begin within a few cycles of a reset edge are left out of this check
    function automatic void check_pready_cycle(int slot);
        int cycle;
        int write;
        if (!rst_n || !apb_rst_n || reset_event_apb + ACCESS_SETTLE > queue[slot].start_apb)
            return;
        write = queue[slot].write;
        cycle = int'(apb_cyc - queue[slot].start_apb) - 1;
        access_timed++;
        if (cycle < pready_earliest[write])
            pready_earliest[write] = cycle;
        if (cycle > pready_latest[write])
            pready_latest[write] = cycle;
        if (cycle < PREADY_CYCLE || cycle > PREADY_CYCLE + queue[slot].back_to_back)
            error($sformatf("apb %0s 0x%03h: apb_pready in cycle %0d after the setup phase, specified %0d%0s",
                            write ? "write" : "read", queue[slot].addr, cycle, PREADY_CYCLE,
                            queue[slot].back_to_back ? $sformatf(" or %0d back to back", PREADY_CYCLE + 1) : ""));
    endfunction

    // the master drives with blocking assignments 1 ns after each edge, because the simulator runs a nonblocking
    // assignment in an initial block as a blocking one, and the completer could then take a value at the edge that
    // launches it
    initial begin : apb_master
        int slot;
        int waited;
        bit aborted;
        bit chain;
        bit back_to_back;
        chain = 0;
        forever begin
            if (!chain)
                @(posedge apb_clk);
            back_to_back = chain;
            chain = 0;
            if (queue_head != queue_tail) begin
                slot = queue_head % 64;
                apb_busy = 1;
                queue[slot].started = 1;
                queue[slot].back_to_back = back_to_back;
                if (back_to_back)
                    apb_back_to_back++;
                queue[slot].start_apb = apb_cyc;
                #(DRIVE_NS);
                apb_psel = 1;
                apb_penable = 0;
                apb_pwrite = queue[slot].write;
                apb_paddr = queue[slot].addr;
                apb_pwdata = queue[slot].write ? queue[slot].data : $urandom;
                @(posedge apb_clk);
                aborted = queue[slot].abort_on_reset && !apb_rst_n;
                if (!aborted) begin
                    #(DRIVE_NS);
                    apb_penable = 1;
                end
                waited = 0;
                while (!aborted) begin
                    @(posedge apb_clk);
                    if (queue[slot].abort_on_reset && !apb_rst_n) begin
                        aborted = 1;
                    end else if (apb_pready === 1'b1) begin
                        check_access(slot, apb_prdata, apb_pslverr);
                        check_pready_cycle(slot);
                        queue[slot].finish_apb = apb_cyc;
                        queue[slot].slverr = apb_pslverr === 1'b1;
                        queue[slot].rdata = apb_prdata;
                        if (apb_pslverr === 1'b1)
                            apb_errors_seen++;
                        break;
                    end else if (apb_pready !== 1'b0) begin
                        error($sformatf("apb_pready unknown during access to 0x%03h", queue[slot].addr));
                    end
                    waited++;
                    if (waited > 400) begin
                        error($sformatf("apb access to 0x%03h never completed", queue[slot].addr));
                        finish_run();
                    end
                end
                if (queue[slot].in_traffic && nsmp - queue[slot].issue > ASYNC_LATE)
                    error($sformatf("apb access to 0x%03h in traffic took %0d samples, window is %0d",
                                    queue[slot].addr, nsmp - queue[slot].issue, ASYNC_LATE));
                apb_count++;
                queue[slot].done = 1;
                queue_head++;

                // a chained access takes its setup phase in the next cycle, with apb_psel held high
                chain = !aborted && queue_head != queue_tail && queue[queue_head % 64].chained;
                if (!chain) begin
                    #(DRIVE_NS);
                    apb_psel = 0;
                    apb_penable = 0;
                    apb_busy = 0;
                end
            end
        end
    end

    // completer handshake
    pready_in_access: assert property (@(posedge apb_clk) disable iff (!powered_up)
                                       apb_pready |-> apb_psel && apb_penable)
        else error($sformatf("apb_pready high outside an access phase (apb_psel %b, apb_penable %b)",
                             $sampled(apb_psel), $sampled(apb_penable)));

    // stimulus tasks
    task automatic drive_idle();
        smp_valid <= 0;
        smp_data <= {$urandom, $urandom, $urandom};
    endtask

    task automatic drive_garbage();
        smp_valid <= 1;
        smp_data <= {$urandom, $urandom, $urandom};
    endtask

    task automatic drive_sample(logic [95:0] data);
        smp_valid <= 1;
        smp_data <= data;
        if (nsmp >= MAX_SMP) begin
            error("sample index beyond the bench's arrays");
            finish_run();
        end
        t_in[nsmp] = cyc;
        in_data[nsmp] = data;
        dly_match[nsmp] = 0;
        rec_expected[nsmp] = 0;
        rec_good[nsmp] = 0;
        if (rec_sched_ptr < seg_rec_end && trg_mem[rec_sched_ptr][51:20] == nsmp[31:0]) begin
            rec_expected[nsmp] = 1;
            arrival[(cyc + trigger_latency) % 64] = rec_sched_ptr;
            rec_sched_ptr++;
        end
        nsmp++;
    endtask

    task automatic wait_slot(int slot);
        while (!queue[slot].done) begin
            @(posedge clk);
            drive_idle();
        end
    endtask

    task automatic wait_apb_idle();
        while (queue_head != queue_tail || apb_busy) begin
            @(posedge clk);
            drive_idle();
        end
    endtask

    // clk reset takes every pending output of the old segment with it
    task automatic flush_segment(int next_dly, int next_rec);
        int n;
        n = DBUF_START + seg_dly_count;
        for (int p = dly_ptr; p < next_dly; p++) begin
            for (int r = (p == dly_ptr) ? dly_repeat : 0; r <= int'(dly_mem[p][167:136]); r++) begin
                if (n < nsmp && dly_latency >= 0 && t_in[n] + dly_latency < cyc - 2)
                    error($sformatf("delayed output of sample %0d never appeared before the reset", n));
                if (n < nsmp)
                    dly_lost_reset++;
                n++;
            end
        end
        rec_lost_reset += fifo_count;
        for (int i = 0; i < 64; i++) begin
            if (arrival[i] >= 0)
                rec_lost_reset++;
            arrival[i] = -1;
        end
        fifo_count = 0;
        dly_ptr = next_dly;
        dly_repeat = 0;
        seg_dly_count = 0;
        rec_sched_ptr = next_rec;
        nsmp = 0;
        ovf_min = 0;
        ovf_max = 0;
    endtask

    task automatic set_segment_ends();
        seg_dly_end = dly_total;
        seg_rec_end = trg_total;
    endtask

    // resets
    bit released = 0;

    task automatic reset_sequence(int flags, int phase, real length_ns, int armed_slot, int next_dly,
                                  int next_rec);
        int slot;
        if (flags & RST_ARMED) begin
            while (!queue[armed_slot].started)
                @(posedge apb_clk);
            while (apb_cyc < queue[armed_slot].start_apb + phase)
                @(posedge apb_clk);
            #3.1;
        end else begin
            @(posedge clk);
            #(0.37 * period_ns);
        end
        if (flags & RST_CLK) begin
            rst_n = 0;
            in_reset = 1;
            flush_segment(next_dly, next_rec);
        end
        if (flags & RST_APB)
            apb_rst_n = 0;
        if (flags & RST_HOLD) begin
            #(length_ns / 2.0);
            slot = enqueue(0, 12'h000, 0, 32'h5BF7_0100 | vector_beams, 32'h5BF7_0100 | vector_beams, 0, 0, 0);
            #(length_ns / 2.0);
        end else begin
            #(length_ns);
        end
        if (flags & RST_CLK) begin
            rst_n = 1;
            in_reset = 0;
        end
        if (flags & RST_APB)
            apb_rst_n = 1;
        // the probe's setup phase is in the first cycle after the reset or later, so it is performed
        if (flags & RST_PROBE)
            slot = enqueue(0, 12'h000, 0, 32'h5BF7_0100 | vector_beams, 32'h5BF7_0100 | vector_beams, 0, 0, 0);
        released = 1;
        resets_done++;
    endtask

    task automatic do_reset(logic [167:0] command);
        int flags;
        int phase;
        int length;
        int armed_slot;
        int next_dly;
        int next_rec;
        flags = command[135:128];
        phase = command[143:136];
        length = command[159:144];
        next_dly = command[63:32];
        next_rec = command[95:64];
        armed_slot = 0;
        if (flags & RST_ARMED)
            armed_slot = enqueue(1, command[11:0], command[127:96], 0, 0, RD_ANYERR | RD_NODATA, 0,
                                 (flags & RST_APB) != 0);
        released = 0;
        fork
            reset_sequence(flags, phase, real'(length), armed_slot, next_dly, next_rec);
        join_none
        if (!(flags & RST_CLK) && !(flags & RST_ARMED) && !(flags & RST_HOLD))
            return;
        while (!released) begin
            @(posedge clk);
            if ((flags & RST_CLK) && (flags & RST_TRAFFIC))
                drive_garbage();
            else
                drive_idle();
        end
        if (flags & RST_CLK) begin
            @(posedge clk);
            if (flags & RST_TRAFFIC)
                drive_garbage();
            else
                drive_idle();
        end
    endtask

    // output checks
    function automatic logic [127:0] care_mask(logic [7:0] dont_care);
        logic [127:0] mask;
        for (int c = 0; c < 8; c++)
            mask[16 * c +: 16] = dont_care[c] ? 16'h0000 : 16'hFFFF;
        return mask;
    endfunction

    function automatic void measure_sample(int n, logic [127:0] data);
        real x;
        real y;
        for (int i = 0; i < meas_count; i++) begin
            if (n >= meas_first[i] && n < meas_last[i]) begin
                for (int c = 0; c < 8; c++) begin
                    x = real'($signed(in_data[n][12 * c +: 12]));
                    y = real'($signed(data[16 * c +: 16])) / 4.0;
                    meas_in[i][c] += x * x;
                    meas_out[i][c] += y * y;
                end
                if (n == meas_last[i] - 1)
                    report_measure(i);
            end
        end
    endfunction

    function automatic void report_measure(int i);
        real rejection;
        real worst;
        worst = 1000.0;
        for (int c = 0; c < 8; c++) begin
            rejection = 10.0 * $log10(meas_in[i][c] / (meas_out[i][c] + 1.0e-9));
            if (rejection < worst)
                worst = rejection;
            $display("REJECTION k=%0d channel %0d %0.1f dB over samples %0d to %0d", meas_label[i], c, rejection,
                     meas_first[i], meas_last[i] - 1);
        end
        $display("REJECTION k=%0d worst %0.1f dB, limit %0.1f dB", meas_label[i], worst, meas_min[i] / 100.0);
        if (worst < meas_min[i] / 100.0)
            error($sformatf("rejection at k=%0d is %0.1f dB, below %0.1f dB", meas_label[i], worst,
                            meas_min[i] / 100.0));
        meas_done[i] = 1;
    endfunction

    always @(posedge clk) begin : monitor
        logic [127:0] mask;
        logic [167:0] expected;
        int n;
        int index;
        bit pop;
        longint latency;
        if (!powered_up)
            disable monitor;
        if (!rst_n) begin
            if (dly_valid !== 1'b0 || trg_valid !== 1'b0)
                error("dly_valid or trg_valid high while rst_n is low");
        end

        // delayed samples
        if (dly_valid === 1'b1) begin
            if (dly_ptr >= seg_dly_end) begin
                error($sformatf("unexpected delayed output 0x%032h", dly_data));
            end else begin
                expected = dly_mem[dly_ptr];
                mask = care_mask(expected[135:128]);
                n = DBUF_START + seg_dly_count;
                if (n >= nsmp) begin
                    error($sformatf("delayed output for sample %0d before that sample was presented", n));
                end else begin
                    latency = cyc - 1 - t_in[n];
                    if (dly_latency < 0) begin
                        dly_latency = latency;
                        $display("INFO delayed output latency %0d cycles from smp_data to dly_data", latency);
                    end else if (latency != dly_latency) begin
                        error($sformatf("sample %0d: delayed output latency %0d cycles, earlier %0d", n, latency,
                                        dly_latency));
                    end
                    if ((dly_data & mask) !== (expected[127:0] & mask)) begin
                        for (int c = 0; c < 8; c++)
                            if (mask[16 * c] && dly_data[16 * c +: 16] !== expected[16 * c +: 16])
                                error($sformatf("sample %0d channel %0d: dly_data 0x%04h, expected 0x%04h", n, c,
                                                dly_data[16 * c +: 16], expected[16 * c +: 16]));
                    end else begin
                        dly_match[n] = 1;
                    end
                    dly_compared++;
                    if (expected[135:128] != 0)
                        dly_dont_care++;
                    if (expected[167:136] != 0)
                        dly_in_runs++;
                    measure_sample(n, dly_data);
                end

                // an entry with a repeat count stands for that many more identical outputs
                seg_dly_count++;
                if (dly_repeat >= int'(expected[167:136])) begin
                    dly_ptr++;
                    dly_repeat = 0;
                end else begin
                    dly_repeat++;
                end
            end
        end else if (dly_valid !== 1'b0) begin
            error("dly_valid unknown");
        end else if (dly_data !== 128'd0) begin
            error($sformatf("dly_data 0x%032h while dly_valid is low", dly_data));
        end

        // trigger records against the shadow fifo
        if (trg_valid !== (fifo_count > 0)) begin
            if (trg_valid === 1'b1 && fifo_count == 0 && trg_data[51:20] < nsmp)
                error($sformatf("record of sample %0d on trg_data %0d cycles after its sample, specified %0d",
                                trg_data[51:20], cyc - 1 - t_in[trg_data[51:20] % MAX_SMP], trigger_latency));
            else
                error($sformatf("trg_valid %b with trg_data 0x%016h, expected %0d (records held %0d)", trg_valid,
                                trg_data, fifo_count > 0, fifo_count));
        end else if (fifo_count > 0 && trg_data !== trg_mem[fifo_queue[0]]) begin
            error($sformatf("record of sample %0d: trg_data 0x%016h, expected 0x%016h",
                            trg_mem[fifo_queue[0]][51:20], trg_data, trg_mem[fifo_queue[0]]));
            rec_good[trg_mem[fifo_queue[0]][51:20] % MAX_SMP] = 0;
        end
        pop = trg_valid === 1'b1 && trg_ready === 1'b1 && fifo_count > 0;
        if (pop) begin
            index = fifo_queue[0];
            n = trg_mem[index][51:20];
            if (trg_data === trg_mem[index])
                rec_good[n % MAX_SMP] = 1;
            latency = head_since - t_in[n % MAX_SMP];
            if (latency > max_trigger_latency)
                max_trigger_latency = latency;
            rec_received++;
            for (int i = 0; i < 3; i++)
                fifo_queue[i] = fifo_queue[i + 1];
            fifo_count--;
            head_since = cyc;
        end
        index = arrival[cyc % 64];
        arrival[cyc % 64] = -1;
        if (index >= 0) begin
            if (fifo_count + (pop ? 1 : 0) == 4) begin
                rec_dropped++;
                if (ovf_min < 16'hFFFF)
                    ovf_min++;
                if (ovf_max < 16'hFFFF)
                    ovf_max++;
                rec_good[trg_mem[index][51:20] % MAX_SMP] = 1;
            end else begin
                fifo_queue[fifo_count] = index;
                if (fifo_count == 0)
                    head_since = cyc;
                fifo_count++;
            end
        end

        // consumer
        case (ready_mode)
            0: trg_ready <= 0;
            1: trg_ready <= 1;
            default: trg_ready <= $urandom_range(99) < ready_percent;
        endcase
    end

    // register map and field rules, for the sequences that run without vectors
    logic [31:0] shadow [0:1023];

    function automatic bit register_mapped(logic [11:0] addr);
        int index;
        if (addr[1:0] != 2'b00)
            return 0;
        index = int'(addr[11:2]);
        if (index < 8 || (index >= 16 && index < 32))
            return 1;

        // SEL, START and NOISE pages of 16 words each
        for (int base = 32; base < 80; base += 16)
            if (index >= base && index < base + vector_beams)
                return 1;
        return 0;
    endfunction

    function automatic void shadow_reset();
        for (int i = 0; i < 1024; i++)
            shadow[i] = 0;
        shadow[0] = 32'h5BF7_0100 | vector_beams;
        shadow[1] = 32'h0000_0041;
        shadow[2] = 32'h0000_0004;
        shadow[3] = 32'h0020_0A04;
        shadow[4] = 32'h0000_0400;
        for (int b = 0; b < vector_beams; b++)
            shadow[48 + b] = 32'h0000_1000;
    endfunction

    function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
        int index;
        index = int'(addr[11:2]);
        case (index)
            0, 7: ;
            1: shadow[index] = data & 32'h0000_FF73;
            2: shadow[index] = data[3:0] < 4'd2 ? 2 : data[3:0] > 4'd10 ? 10 : {28'd0, data[3:0]};
            3: shadow[index] = data & 32'h003F_0F07;
            4: shadow[index] = data & 32'h0000_FFFF;
            5: shadow[index] = data & ((32'd1 << vector_beams) - 1);
            6: shadow[index] = 0;
            default: begin
                if (index < 24)
                    shadow[index] = data & 32'h0000_03FF;
                else if (index < 32)
                    shadow[index] = data[10:0] > 11'd1024 ? 1024 : {21'd0, data[10:0]};
                else
                    shadow[index] = data & 32'h00FF_FFFF;
            end
        endcase
    endfunction

    function automatic int queue_write(logic [11:0] addr, logic [31:0] data, bit chained);
        int slot;
        bit mapped;
        mapped = register_mapped(addr);
        slot = enqueue(1, addr, data, 0, 0, mapped ? 0 : RD_ERR, 0, 0);
        queue[slot].chained = chained;
        if (mapped)
            shadow_write(addr, data);
        return slot;
    endfunction

    function automatic int queue_read(logic [11:0] addr, bit chained);
        int slot;
        bit mapped;
        mapped = register_mapped(addr);
        slot = enqueue(0, addr, 0, mapped ? shadow[addr[11:2]] : 0, mapped ? shadow[addr[11:2]] : 0,
                       mapped ? 0 : RD_ERR | RD_NODATA, 0, 0);
        queue[slot].chained = chained;
        return slot;
    endfunction

    function automatic logic [11:0] mapped_address();
        case ($urandom_range(4))
            0: return 12'(4 * $urandom_range(7));
            1: return 12'(12'h040 + 4 * $urandom_range(15));
            2: return 12'(12'h080 + 4 * $urandom_range(vector_beams - 1));
            3: return 12'(12'h0C0 + 4 * $urandom_range(vector_beams - 1));
            default: return 12'(12'h100 + 4 * $urandom_range(vector_beams - 1));
        endcase
    endfunction

    function automatic logic [11:0] unmapped_address();
        logic [11:0] addr;
        do begin
            case ($urandom_range(3))
                0: addr = mapped_address() | 12'($urandom_range(1, 3));
                1: addr = 12'(12'h080 + 12'h040 * $urandom_range(2) + 4 * $urandom_range(vector_beams, 15));
                2: addr = 12'(12'h020 + 4 * $urandom_range(7));
                default: addr = 12'($urandom_range(12'h140, 12'hFFF));
            endcase
        end while (register_mapped(addr));
        return addr;
    endfunction

    function automatic logic [31:0] write_value(logic [11:0] addr);
        logic [31:0] data;
        data = $urandom;
        if (addr >= 12'h060 && addr < 12'h080 && $urandom_range(1))
            data[10:0] = 11'($urandom_range(1020, 1028));
        return data;
    endfunction

    // writes and reads alternating with apb_psel held high, each read after a write mostly of the same register
    task automatic transfer_burst(int count);
        logic [11:0] written;
        logic [11:0] addr;
        int choice;
        written = 12'h000;
        for (int i = 0; i < count; i++) begin
            choice = $urandom_range(19);
            if (i % 2 == 0) begin
                if (choice < 2)
                    addr = unmapped_address();
                else if (choice < 3)
                    addr = $urandom_range(1) ? 12'h000 : 12'h01C;
                else
                    addr = mapped_address();
                void'(queue_write(addr, write_value(addr), i > 0));
                written = addr;
            end else begin
                if (choice < 10)
                    addr = written;
                else if (choice < 17)
                    addr = mapped_address();
                else
                    addr = unmapped_address();
                void'(queue_read(addr, 1));
            end
        end
        wait_apb_idle();
    endtask

    task automatic read_map();
        for (int index = 0; index < 80; index++)
            if (register_mapped(12'(4 * index)))
                void'(queue_read(12'(4 * index), 1));
        wait_apb_idle();
    endtask

    // an access near the end of a reset, its setup phase in apb_clk cycle setup_cycle, where cycle 1 begins at the
    // first rising edge after the reset ends
    task automatic reset_probe(bit clk_side, bit apb_side, real lead_ns, int setup_cycle, bit write);
        access_t entry;
        logic [31:0] data;
        int slot;
        int flags;
        int cycle;
        int expected;
        void'(queue_write(12'h010, $urandom, 0));
        wait_apb_idle();

        // refused, without effect, when taken before the clk reset has reached the APB side, while an access held
        // through an APB-side reset is taken only once that side is out of reset
        flags = clk_side && !apb_side && setup_cycle <= 0 ? RD_ERR | RD_NODATA : 0;
        data = $urandom;

        // the reset lasts exactly its minimum length and ends lead_ns before an apb_clk edge
        @(posedge apb_clk);
        #(APB_PERIOD_NS - lead_ns);
        if (clk_side) begin
            rst_n = 0;
            shadow_reset();
        end
        if (apb_side)
            apb_rst_n = 0;
        resets_done++;
        fork
            begin
                #(RESET_NS);
                rst_n = 1;
                apb_rst_n = 1;
            end
        join_none

        // the probe is queued shortly before the edge that begins its setup phase
        if (setup_cycle <= 0) begin
            #(RESET_NS + lead_ns - (1 - setup_cycle) * APB_PERIOD_NS - 1.0);
        end else begin
            #(RESET_NS);
            if (setup_cycle > 1) begin
                repeat (setup_cycle - 1) @(posedge apb_clk);
                #(DRIVE_NS);
            end
        end
        slot = enqueue(write, 12'h010, data, shadow[4], shadow[4], flags, 0, 0);
        wait_apb_idle();

        entry = queue[slot];
        cycle = int'(entry.finish_apb - entry.start_apb) - 1;
        if (write && !entry.slverr)
            shadow_write(12'h010, data);
        $display("INFO reset of %0s ended %0.2f ns before an apb_clk edge, %0s with its setup phase in cycle %0d: %0s, apb_pready in cycle %0d",
                 clk_side ? (apb_side ? "both" : "clk") : "apb", lead_ns, write ? "write" : "read", setup_cycle,
                 entry.slverr ? "pslverr" : "performed", cycle);

        // a held access is taken at the end of the cycle after the APB side leaves reset, which is the first access
        // phase cycle of a setup phase in cycle 1
        expected = PREADY_CYCLE + (apb_side && setup_cycle < 1 ? 1 - setup_cycle : 0);
        if (!(flags & RD_ERR) && cycle != expected)
            error($sformatf("%0s with its setup phase in cycle %0d after a reset of %0s: apb_pready in cycle %0d, specified %0d",
                            write ? "write" : "read", setup_cycle, clk_side ? (apb_side ? "both" : "clk") : "apb",
                            cycle, expected));

        // its effect, or none after pslverr
        void'(queue_read(12'h010, 0));
    endtask

    // an APB-side reset alone in apb_clk cycle reset_cycle of a write or read, counting its setup phase as cycle 0,
    // with the setup phase at an apb_clk edge of phase class phase_class against clk; at the reset the master puts a
    // different access on the bus and holds it, access phase and all, until apb_pready
    task automatic apb_reset_case(bit first_write, int reset_cycle, int phase_class);
        logic [11:0] first_addr;
        logic [11:0] second_addr;
        logic [31:0] first_data;
        logic [31:0] first_old;
        logic [31:0] first_new;
        logic [31:0] second_data;
        bit second_write;
        realtime edge_ns;
        real phase_ns;
        real offset_ns;
        int edges;
        int slot;

        // two different registers, the first access's effect worked out in advance
        first_addr = mapped_address();
        do
            second_addr = mapped_address();
        while (second_addr == first_addr);
        first_data = write_value(first_addr);
        second_write = $urandom_range(1);
        second_data = write_value(second_addr);
        first_old = shadow[first_addr[11:2]];
        shadow_write(first_addr, first_data);
        first_new = shadow[first_addr[11:2]];
        shadow[first_addr[11:2]] = first_old;

        // setup phase
        @(posedge apb_clk);
        while (apb_cyc % APB_RESET_PHASES != phase_class)
            @(posedge apb_clk);
        edge_ns = $realtime;
        phase_ns = edge_ns - clk_edge_ns;
        #(DRIVE_NS);
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = first_write;
        apb_paddr = first_addr;
        apb_pwdata = first_write ? first_data : $urandom;

        // access phase up to the cycle of the reset, with apb_pready low at every edge before it
        for (int cycle = 1; cycle <= reset_cycle; cycle++) begin
            @(posedge apb_clk);
            edge_ns = $realtime;
            if (apb_pready !== 1'b0)
                error($sformatf("apb %0s 0x%03h: apb_pready %b in cycle %0d, before its reset", first_write ? "write" : "read",
                                first_addr, apb_pready, cycle - 1));
            if (cycle == 1) begin
                #(DRIVE_NS);
                apb_penable = 1;
            end
        end

        // the reset falls at a random time in one fifth of that cycle, a different fifth for each phase class, and lasts
        // its minimum length
        offset_ns = 1.5 + 17.0 * (real'((phase_class + reset_cycle + 2 * first_write) % APB_RESET_PHASES)
                                  + real'($urandom_range(999)) / 1000.0) / APB_RESET_PHASES;
        #(edge_ns + offset_ns - $realtime);
        $display("INFO apb reset %0d: %0s 0x%03h, reset %0.2f ns into cycle %0d, setup phase %0.2f ns after a clk edge, then %0s 0x%03h held",
                 apb_reset_cases, first_write ? "write" : "read", first_addr, offset_ns, reset_cycle, phase_ns,
                 second_write ? "write" : "read", second_addr);
        apb_rst_n = 0;
        apb_pwrite = second_write;
        apb_paddr = second_addr;
        apb_pwdata = second_write ? second_data : $urandom;
        apb_penable = 1;
        resets_done++;
        fork
            begin
                #(RESET_NS);
                apb_rst_n = 1;
            end
        join_none

        // the held access completes with apb_pready in cycle 8, cycle 1 beginning at the first apb_clk edge after
        // apb_rst_n rises, and apb_pready is low until then
        edges = 0;
        forever begin
            @(posedge apb_clk);
            if (apb_rst_n)
                edges++;
            if (apb_pready === 1'b1)
                break;
            if (apb_pready !== 1'b0)
                error($sformatf("apb_pready unknown during the held access to 0x%03h", second_addr));
            if (edges > 4 * HELD_PREADY_CYCLE) begin
                error($sformatf("held access to 0x%03h never completed", second_addr));
                break;
            end
        end
        if (edges - 1 != HELD_PREADY_CYCLE)
            error($sformatf("held %0s 0x%03h: apb_pready in cycle %0d after apb_rst_n rose, specified %0d",
                            second_write ? "write" : "read", second_addr, edges - 1, HELD_PREADY_CYCLE));
        if (apb_pslverr !== 1'b0)
            error($sformatf("held %0s 0x%03h: apb_pslverr %b, expected 0", second_write ? "write" : "read", second_addr,
                            apb_pslverr));
        if (!second_write && apb_prdata !== shadow[second_addr[11:2]])
            error($sformatf("held read 0x%03h: 0x%08h, expected 0x%08h", second_addr, apb_prdata,
                            shadow[second_addr[11:2]]));
        #(DRIVE_NS);
        apb_psel = 0;
        apb_penable = 0;
        if (second_write)
            shadow_write(second_addr, second_data);

        // a write may take effect once its access phase has ended, which is at the end of cycle 1
        if (first_write && reset_cycle >= 2) begin
            slot = enqueue(0, first_addr, 0, first_old, first_new, RD_EITHER, 0, 0);
            wait_apb_idle();
            if (first_old != first_new && queue[slot].rdata == first_new)
                first_performed++;
            else if (first_old != first_new)
                first_dropped++;
            shadow[first_addr[11:2]] = queue[slot].rdata == first_new ? first_new : first_old;
        end else begin
            void'(queue_read(first_addr, 0));
        end
        if (second_write)
            void'(queue_read(second_addr, 1));
        wait_apb_idle();
        apb_reset_cases++;
    endtask

    // APB-side resets in every cycle of a write and of a read, at each phase class, from random register contents
    task automatic run_apb_resets();
        shadow_reset();
        for (int index = 0; index < 80; index++)
            if (register_mapped(12'(4 * index)))
                void'(queue_write(12'(4 * index), write_value(12'(4 * index)), index > 0));
        wait_apb_idle();
        read_map();
        for (int phase_class = 0; phase_class < APB_RESET_PHASES; phase_class++) begin
            for (int cycle = 0; cycle < APB_RESET_CYCLES; cycle++) begin
                apb_reset_case(1, cycle, phase_class);
                apb_reset_case(0, cycle, phase_class);
            end
            read_map();
        end
        $display("INFO %0d APB-side resets: writes in flight performed %0d, not performed %0d, undecided %0d (same value)",
                 apb_reset_cases, first_performed, first_dropped,
                 APB_RESET_PHASES * (APB_RESET_CYCLES - 2) - first_performed - first_dropped);
        if (apb_reset_cases != 2 * APB_RESET_CYCLES * APB_RESET_PHASES)
            error($sformatf("%0d APB-side resets done, %0d planned", apb_reset_cases,
                            2 * APB_RESET_CYCLES * APB_RESET_PHASES));
    endtask

    // COUNT in continuous traffic, where a read returns the samples counted before its clk edge 2, the fourth clk
    // edge after the apb_clk edge that raises the request; reads with a clk edge near that apb_clk edge are skipped
    task automatic count_reads(int reads);
        longint first_edge;
        longint edges_before;
        longint edges_after;
        int stream;
        int slot;
        int expected;
        int checked;
        stream = 1000;
        checked = 0;

        // notches frozen and beams disabled, so that no other register moves with the samples
        void'(queue_write(12'h004, 32'h0000_FF41, 0));
        void'(queue_write(12'h014, 32'h0000_0000, 0));
        wait_apb_idle();
        @(posedge clk);
        #(DRIVE_NS);
        first_edge = cyc;
        fork
            begin
                repeat (stream) begin
                    smp_valid = 1;
                    smp_data = {$urandom, $urandom, $urandom};
                    @(posedge clk);
                    #(DRIVE_NS);
                end
                smp_valid = 0;
            end
        join_none

        repeat (reads) begin
            repeat ($urandom_range(1, 4)) @(posedge apb_clk);
            #(DRIVE_NS);
            slot = enqueue(0, 12'h01C, 0, 0, 32'hFFFF_FFFF, 0, 0, 0);
            #(3.0 * APB_PERIOD_NS - DRIVE_NS - 0.1);
            edges_before = cyc;
            #0.2;
            edges_after = cyc;
            while (!queue[slot].done)
                @(posedge apb_clk);

            // a sample taken at edge e is counted at edge e + 11
            expected = int'(edges_after + 2 - first_edge - trigger_latency + 1);
            expected = expected < 0 ? 0 : expected > stream ? stream : expected;
            if (edges_before == edges_after) begin
                checked++;
                if (queue[slot].rdata != expected)
                    error($sformatf("apb read COUNT in traffic: %0d, expected %0d", queue[slot].rdata, expected));
            end
        end
        wait (!smp_valid);
        repeat (2 * trigger_latency) @(posedge clk);
        shadow[7] = stream;
        $display("INFO COUNT read exactly %0d times in continuous traffic", checked);
        if (checked < reads / 2)
            error($sformatf("only %0d of %0d COUNT reads were away from a clk edge", checked, reads));
    endtask

    // each task with delays has one call site and the reset probe runs in a process of its own, because the
    // simulator copies such a task into every caller and a process of more than about 2,000 generated lines
    // breaks the bench build
    task automatic run_transfers();
        real lead;
        int probe;
        int kind;
        int round;
        int setup_cycle;
        shadow_reset();
        count_reads(32);
        for (int step = 0; step <= 40; step++) begin
            if (step % 8 == 0 || step == 40)
                read_map();
            if (step == 40)
                break;
            transfer_burst(step < 4 ? 40 : 8);

            // mostly the first cycle after each reset, and the cycles around it
            if (step >= 4) begin
                probe = step - 4;
                kind = probe % 3;
                round = probe / 3;
                if (kind == 0)
                    lead = 0.5 + 19.0 * real'($urandom_range(1000)) / 1000.0;
                case (kind)
                    0: setup_cycle = round % 2 == 0 ? 1 : round % 3 - 1;
                    1: setup_cycle = round % 2 == 1 ? 1 : round % 3 - 1;
                    default: setup_cycle = round % 6 - 1;
                endcase
                probe_clk_side = kind != 0;
                probe_apb_side = kind != 2;
                probe_lead_ns = lead;
                probe_setup_cycle = setup_cycle;
                probe_write = round % 2;
                probe_request = 1;
                wait (!probe_request);
            end
        end
    endtask

    // the sequences run in processes of their own, away from the command interpreter
    bit transfers_go = 0;
    bit probe_request = 0;
    bit probe_clk_side;
    bit probe_apb_side;
    bit probe_write;
    real probe_lead_ns;
    int probe_setup_cycle;

    initial begin : transfers
        wait (transfers_go);
        run_transfers();
        finish_run();
    end

    initial begin : prober
        forever begin
            wait (probe_request);
            reset_probe(probe_clk_side, probe_apb_side, probe_lead_ns, probe_setup_cycle, probe_write);
            probe_request = 0;
        end
    end

    bit apb_resets_go = 0;

    initial begin : apb_resets
        wait (apb_resets_go);
        run_apb_resets();
        finish_run();
    end

    // end of run
    function automatic void finish_run();
        int matched;
        longint window;
        if (finishing)
            return;
        finishing = 1;
        $display("SUMMARY test=%s samples %0d dly_compared %0d dly_with_dont_care %0d dly_from_runs %0d dly_lost_at_reset %0d",
                 test_name, nsmp, dly_compared, dly_dont_care, dly_in_runs, dly_lost_reset);
        $display("SUMMARY test=%s records_expected %0d received %0d dropped %0d lost_at_reset %0d", test_name,
                 trg_total, rec_received, rec_dropped, rec_lost_reset);
        $display("SUMMARY test=%s apb_accesses %0d pslverr_seen %0d resets %0d dly_latency %0d max_trigger_latency %0d",
                 test_name, apb_count, apb_errors_seen, resets_done, dly_latency, max_trigger_latency);
        $display("SUMMARY test=%s apb_back_to_back %0d apb_timed %0d pready_cycle read %0d to %0d write %0d to %0d",
                 test_name, apb_back_to_back, access_timed, pready_earliest[0], pready_latest[0], pready_earliest[1],
                 pready_latest[1]);
        $display("FIGURE cycles %0d", cyc);
        if (test_name == "workload" && nsmp > DBUF_START) begin
            matched = 0;
            for (int n = DBUF_START; n < nsmp; n++)
                if (dly_match[n] && (!rec_expected[n] || rec_good[n]))
                    matched++;
            window = t_in[nsmp - 1] - t_in[DBUF_START] + 1;
            $display("FIGURE throughput_pct %0.2f", 100.0 * matched / window);
            $display("FIGURE trigger_latency_cycles %0d", max_trigger_latency);
            if (matched != window)
                error($sformatf("workload: %0d of %0d cycles carried a matched sample", matched, window));
            if (rec_received == 0)
                error("workload: no trigger record received");
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
        $finish;
    endfunction

    // command interpreter
    initial begin : driver
        logic [167:0] command;
        int op;
        int slot;
        int flags;
        int errors_before;
        string path;
        bit built_in;

        for (int i = 0; i < 64; i++)
            arrival[i] = -1;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test=NAME given");
            $finish;
        end
        // a different record latency is accepted only for diagnosis, and the run then fails
        if ($value$plusargs("diagnose_trigger_latency=%d", trigger_latency))
            error($sformatf("diagnosis only: record latency taken as %0d cycles", trigger_latency));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        for (int i = 0; i < MAX_CMD; i++)
            cmd_mem[i] = {168{1'b1}};
        // the built-in run takes only NUM_BEAMS from the header of the apb vectors
        built_in = test_name == "apb_transfers" || test_name == "apb_resets";
        path = {"tests/cases/", built_in ? "apb" : test_name, ".cmd.hex"};
        $readmemh(path, cmd_mem);
        command = cmd_mem[0];
        if (command[167:160] !== OP_HEADER) begin
            $display("BENCH FAIL cannot read the vectors %s", path);
            $finish;
        end
        dly_total = command[159:128];
        trg_total = command[127:96];
        vector_beams = command[7:0];
        cmd_total = command[39:8];
        if (built_in) begin
            dly_total = 0;
            trg_total = 0;
            cmd_total = 0;
        end
        if (dly_total > MAX_DLY || trg_total > MAX_TRG || cmd_total + 2 > MAX_CMD) begin
            $display("BENCH FAIL vectors of %s exceed the bench's arrays", test_name);
            $finish;
        end
        if (dly_total > 0)
            $readmemh({"tests/cases/", test_name, ".dly.hex"}, dly_mem);
        if (trg_total > 0)
            $readmemh({"tests/cases/", test_name, ".trg.hex"}, trg_mem);
        set_segment_ends();
        $display("INFO test=%s seed %0d clk period %0.3f ns, %0d commands, %0d delayed-output entries, %0d records",
                 test_name, seed, period_ns, cmd_total, dly_total, trg_total);

        // power-on reset of both domains, asserted only after the synchronizers have released once, so that
        // the internal reset nets fall and clear the registers behind clock gates in simulation as well
        rst_n = 1;
        apb_rst_n = 1;
        #70.4;
        rst_n = 0;
        apb_rst_n = 0;
        #100.3;
        powered_up = 1;
        rst_n = 1;
        apb_rst_n = 1;
        repeat (12) @(posedge apb_clk);
        errors_before = errors;
        slot = enqueue(0, 12'h000, 0, 32'h5BF7_0100 | vector_beams, 32'h5BF7_0100 | vector_beams, 0, 0, 0);
        wait_slot(slot);
        if (errors != errors_before) begin
            $display("BENCH FAIL first read of ID after power-on: %0s (vectors are generated per NUM_BEAMS, here %0d)",
                     first_error, vector_beams);
            $finish;
        end
        ready_mode = 1;

        if (built_in) begin
            transfers_go = test_name == "apb_transfers";
            apb_resets_go = test_name == "apb_resets";
            wait (finishing);
        end

        for (int pc = 1; !built_in && pc <= cmd_total + 1; pc++) begin
            command = cmd_mem[pc];
            op = command[167:160];
            case (op)
                OP_SAMPLE: begin
                    @(posedge clk);
                    drive_sample(command[95:0]);
                end
                OP_GAP: begin
                    repeat (command[159:128]) begin
                        @(posedge clk);
                        drive_idle();
                    end
                end
                OP_WRITE, OP_READ: begin
                    @(posedge clk);
                    drive_idle();
                    if (op == OP_WRITE)
                        slot = enqueue(1, command[139:128], command[127:96], 0, 0, command[0] ? RD_ERR : 0, 0, 0);
                    else
                        slot = enqueue(0, command[139:128], 0, command[127:96], command[31:0], command[39:32], 0, 0);
                    wait_slot(slot);
                end
                OP_AWRITE, OP_AREAD: begin
                    if (op == OP_AWRITE)
                        slot = enqueue(1, command[139:128], command[127:96], 0, 0, 0, 1, 0);
                    else
                        slot = enqueue(0, command[139:128], 0, command[127:96], command[31:0], 0, 1, 0);
                end
                OP_WAIT: wait_apb_idle();
                OP_REPEAT: begin
                    $display("INFO samples %0d to %0d driven from one repeated sample, their delayed outputs compared in runs",
                             nsmp, nsmp + int'(command[159:128]) - 1);
                    repeat (command[159:128]) begin
                        @(posedge clk);
                        drive_sample(command[95:0]);
                    end
                end
                OP_READY: begin
                    ready_mode = command[159:128];
                    ready_percent = command[127:96];
                end
                OP_RESET: do_reset(command);
                OP_MEASURE: begin
                    meas_label[meas_count] = command[159:128];
                    meas_first[meas_count] = command[127:96];
                    meas_last[meas_count] = command[31:0];
                    meas_min[meas_count] = command[63:32];
                    meas_done[meas_count] = 0;
                    for (int c = 0; c < 8; c++) begin
                        meas_in[meas_count][c] = 0.0;
                        meas_out[meas_count][c] = 0.0;
                    end
                    meas_count++;
                end
                OP_END: begin
                    wait_apb_idle();
                    repeat (100) begin
                        @(posedge clk);
                        drive_idle();
                    end
                    if (dly_ptr != seg_dly_end)
                        error($sformatf("%0d delayed outputs never appeared", seg_dly_end - dly_ptr));
                    if (fifo_count != 0 || rec_sched_ptr != seg_rec_end)
                        error($sformatf("records still pending at the end (held %0d, unscheduled %0d)", fifo_count,
                                        seg_rec_end - rec_sched_ptr));
                    for (int i = 0; i < meas_count; i++)
                        if (!meas_done[i])
                            error($sformatf("rejection measurement k=%0d never completed", meas_label[i]));
                    finish_run();
                    break;
                end
                default: begin
                    error($sformatf("unknown command 0x%02h at line %0d", op, pc));
                    finish_run();
                end
            endcase
        end
        if (!finishing)
            error("command list ended without an end command");
        finish_run();
    end

endmodule
