// =============================================================================
// teesta_acq_tb.sv
// Self-checking chip testbench
// =============================================================================

module teesta_acq_tb;

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [6:0] ID             = 7'h00;
    localparam logic [6:0] CONTROL        = 7'h01;
    localparam logic [6:0] STATUS         = 7'h02;
    localparam logic [6:0] SEGMENTS       = 7'h03;
    localparam logic [6:0] DOPPLER_BASE   = 7'h04;
    localparam logic [6:0] PRODUCT_SHIFT  = 7'h05;
    localparam logic [6:0] RESULT_DELAY   = 7'h08;
    localparam logic [6:0] RESULT_DOPPLER = 7'h09;
    localparam logic [6:0] RESULT_GAIN    = 7'h0A;
    localparam logic [6:0] RESULT_PEAK    = 7'h0B;
    localparam logic [6:0] RESULT_CELLS   = 7'h0C;
    localparam logic [6:0] RESULT_ENERGY  = 7'h0D;
    localparam logic [6:0] COARSE_CYCLES  = 7'h0E;
    localparam logic [6:0] DROP_COUNTS    = 7'h0F;
    localparam logic [6:0] GRID_WINDOW    = 7'h10;
    localparam logic [6:0] GRID_DATA      = 7'h11;

    localparam logic [31:0] ID_VALUE = 32'h5441_4351;

    localparam logic [31:0] START      = 32'h1;
    localparam logic [31:0] SOFT_RESET = 32'h2;
    localparam logic [31:0] IRQ_ENABLE = 32'h4;
    localparam logic [31:0] DONE_CLEAR = 32'h8;

    localparam logic [31:0] BUSY           = 32'h01;
    localparam logic [31:0] DONE           = 32'h02;
    localparam logic [31:0] ZOOM           = 32'h04;
    localparam logic [31:0] FLAT_PEAK      = 32'h10;
    localparam logic [31:0] ZERO_ENERGY    = 32'h40;
    localparam logic [31:0] SAMPLE_OVERRUN = 32'h80;
    localparam logic [31:0] CAPTURE_FREE   = 32'h100;
    localparam logic [31:0] STATUS_FIELDS  = 32'h1FF;

    // No acquisition and no buffer held
    localparam logic [31:0] IDLE_STATUS = CAPTURE_FREE;

    localparam logic [31:0] VALID = 32'h8000_0000;

    // Timing of the specification
    localparam real RST_MIN_NS      = 100.0;
    localparam real CS_HIGH_MIN_NS  = 40.0;
    localparam real SCK_HALF_NS     = 20.0;
    localparam real STREAM_DELAY_NS = 2000.0;

    // spi_cs_n stays high this long after rst_n ends, so that the frame
    // logic, whose release flag is kept in the core domain, is armed
    localparam real RELEASE_TO_SELECT_NS = 40.0;

    // -------------------------------------------------------------------------
    // Clocks, pins and the chip
    // -------------------------------------------------------------------------

    real   period_ns;
    string test_name;
    int    errors;

    logic        clk;
    logic        rst_n;
    logic        smp_clk;
    logic        smp_valid;
    logic [23:0] smp_data;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic        irq;
    logic        done;
    logic        test_mode;
    logic        scan_en;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;

    initial begin
        period_ns = 7.30;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("core clock period %0.3f ns", period_ns);
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
    end

    // The core clock can be held low, as a tester does around a test-mode
    // reset. It stops only after a falling edge.
    bit clock_held;

    initial begin
        clock_held = 1'b0;
        clk        = 1'b0;
        #1.0;
        forever begin
            #(period_ns / 2.0);
            if (!clock_held || clk) begin
                clk = ~clk;
            end
        end
    end

    // Sample clock phase is unrelated to the core clock
    initial begin
        smp_clk = 1'b0;
        #3.1;
        forever begin
            #5.0 smp_clk = ~smp_clk;
        end
    end

    // rst_n starts high and falls at once, so that every asynchronous
    // reset sees an edge even from a random start state
    initial begin
        rst_n     = 1'b1;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 4'h0;
    end

    spi_host spi (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    sample_source source (
        .smp_clk   (smp_clk),
        .smp_valid (smp_valid),
        .smp_data  (smp_data)
    );

    teesta_acq dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_clk   (smp_clk),
        .smp_valid (smp_valid),
        .smp_data  (smp_data),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .done      (done),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Time of the latest rising edge of the done pin
    realtime done_time;

    initial begin
        done_time = 0;
    end

    always @(posedge done) begin
        done_time = $realtime;
    end

    // Rising edges of the done and irq pins
    int done_rises;
    int irq_rises;

    initial begin
        done_rises = 0;
        irq_rises  = 0;
    end

    always @(posedge done) begin
        done_rises++;
    end

    always @(posedge irq) begin
        irq_rises++;
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    function automatic void fail(input string message);
        errors++;
        $display("MISMATCH at %0.0f ns: %s", $realtime, message);
    endfunction

    function automatic void expect_word(input string what, input logic [31:0] seen, input logic [31:0] want);
        if (seen !== want) begin
            fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, want));
        end
    endfunction

    // Pins are compared some time after the write that moves them
    task automatic expect_pins(input logic want_done, input logic want_irq, input string where);
        #200.0;
        if (done !== want_done) begin
            fail($sformatf("done pin is %b, expected %b (%s)", done, want_done, where));
        end
        if (irq !== want_irq) begin
            fail($sformatf("irq pin is %b, expected %b (%s)", irq, want_irq, where));
        end
    endtask

    // -------------------------------------------------------------------------
    // Register access
    // -------------------------------------------------------------------------

    // The host is shared with the segment pacing below
    bit spi_locked;

    initial begin
        spi_locked = 1'b0;
    end

    task automatic host_frame(input logic [47:0] bits_out, input int edges, output logic [47:0] bits_in);
        while (spi_locked) begin
            wait (!spi_locked);
        end
        spi_locked = 1'b1;
        spi.frame(bits_out, edges, bits_in);
        spi_locked = 1'b0;
    endtask

    task automatic host_write(input logic [6:0] address, input logic [31:0] data, output logic [47:0] bits_in);
        host_frame({1'b0, address, data, 8'h00}, 40, bits_in);
    endtask

    task automatic host_read(input logic [6:0] address, output logic [47:0] bits_in);
        host_frame({1'b1, address, 40'h0}, 48, bits_in);
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [31:0] value);
        logic [47:0] seen;

        host_write(address, value, seen);
        if (seen !== '0) begin
            fail($sformatf("spi_miso not low in a write frame to 0x%02h", address));
        end
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
        logic [47:0] seen;

        host_read(address, seen);
        if (seen[47:32] !== '0) begin
            fail($sformatf("spi_miso not low before the data of a read of 0x%02h", address));
        end
        value = seen[31:0];
    endtask

    task automatic reg_check(input logic [6:0] address, input logic [31:0] want, input string what);
        logic [31:0] value;

        reg_read(address, value);
        expect_word(what, value, want);
    endtask

    // -------------------------------------------------------------------------
    // Segment pacing
    // -------------------------------------------------------------------------

    // A held stream gets its next segment once a STATUS read that started
    // after the last pair, and after that pair has crossed, shows a free
    // capture buffer.
    localparam real PAIR_SETTLE_NS = 100.0;

    initial begin
        logic [31:0] status;

        forever begin
            wait (source.waiting);
            if ($realtime < source.wait_time + PAIR_SETTLE_NS) begin
                #(source.wait_time + PAIR_SETTLE_NS - $realtime);
            end
            reg_read(STATUS, status);
            if (source.waiting && (status & CAPTURE_FREE) != 0
                && spi.frame_start >= source.wait_time + PAIR_SETTLE_NS) begin
                source.grant();
            end else begin
                #500.0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task automatic chip_reset(input real length_ns);
        rst_n = 1'b0;
        #10.0;
        if (done !== 1'b0 || irq !== 1'b0) begin
            fail("done or irq pin high during rst_n");
        end
        #(length_ns - 10.0);
        rst_n = 1'b1;
    endtask

    task automatic soft_reset(input logic [31:0] keep_control);
        reg_write(CONTROL, SOFT_RESET | keep_control);
    endtask

    // -------------------------------------------------------------------------
    // Cases and acquisitions
    // -------------------------------------------------------------------------

    localparam int EXPECT_WORDS = 1024;
    localparam logic [31:0] UNLOADED = 32'hDEAD_BEEF;

    logic [31:0] expected [EXPECT_WORDS];
    string       case_name;
    int          used_segments;
    realtime     start_time;
    realtime     zoom_time;
    logic [31:0] control_shadow;

    task automatic load_vectors(input string name);
        case_name = name;
        for (int i = 0; i < EXPECT_WORDS; i++) begin
            expected[i] = UNLOADED;
        end
        $readmemh({"tests/cases/", name, "_expect.hex"}, expected);
        if (expected[3] === UNLOADED || expected[3] == 0 || expected[3] > source.MAX_PAIRS
            || expected[12] === UNLOADED || 13 + 2 * expected[12] > EXPECT_WORDS
            || expected[13 + 2 * expected[12] - 1] === UNLOADED) begin
            $display("BENCH FAIL: vectors of case %s missing or malformed", name);
            $finish;
        end
        used_segments = ((expected[0][7:0] == 0) ? 256 : expected[0][7:0])
                      + ((expected[0][15:8] == 0) ? 256 : expected[0][15:8]);
    endtask

    task automatic load_case(input string name);
        load_vectors(name);
        source.load({"tests/cases/", name, "_stream.hex"}, int'(expected[3]));
    endtask

    task automatic configure();
        reg_write(SEGMENTS, expected[0]);
        reg_write(DOPPLER_BASE, expected[1]);
        reg_write(PRODUCT_SHIFT, expected[2]);
    endtask

    // Stop every pair source so that no pair is in flight at the start
    task automatic start_acquisition(input logic [31:0] control);
        source.disarm();
        source.filler = 1'b0;
        #400.0;
        control_shadow = control & IRQ_ENABLE;
        reg_write(CONTROL, START | control);
        start_time = spi.frame_end;
        zoom_time  = 0;
        source.arm(spi.frame_end + STREAM_DELAY_NS);
    endtask

    // Poll STATUS until DONE, keeping the rules that hold while BUSY
    task automatic wait_done(input real limit_us, input real poll_gap_ns, output logic [31:0] status);
        realtime limit;

        limit = $realtime + limit_us * 1000.0;
        forever begin
            reg_read(STATUS, status);
            if ((status & ~STATUS_FIELDS) != 0) begin
                fail($sformatf("STATUS reserved bits set: 0x%08h", status));
            end
            if ((status & ZOOM) != 0 && zoom_time == 0) begin
                zoom_time = spi.frame_end;
            end
            if ((status & DONE) != 0) begin
                if ((status & (BUSY | ZOOM)) != 0) begin
                    fail($sformatf("DONE with BUSY or ZOOM: 0x%08h", status));
                end
                break;
            end
            if ((status & BUSY) == 0) begin
                fail($sformatf("acquisition stopped without DONE: STATUS 0x%08h", status));
                break;
            end
            if ($realtime > limit) begin
                fail($sformatf("no DONE within %0.0f us, STATUS 0x%08h", limit_us, status));
                break;
            end
            #(poll_gap_ns);
        end
    endtask

    // Posted grid read: write the window, poll VALID, read the data
    task automatic grid_read(input logic [10:0] address, output logic [31:0] value, output int polls);
        logic [31:0] window;

        reg_write(GRID_WINDOW, {21'h0, address});
        polls = 0;
        forever begin
            reg_read(GRID_WINDOW, window);
            polls++;
            if ((window & VALID) != 0) begin
                break;
            end
            if (polls == 4) begin
                fail($sformatf("grid read of cell 0x%03h never VALID", address));
                break;
            end
        end
        expect_word("GRID_WINDOW address", window & 32'h7FFF_FFFF, {21'h0, address});
        reg_read(GRID_DATA, value);
    endtask

    // Result registers, grid cells and pins against the vectors
    task automatic check_result_registers();
        reg_check(RESULT_DELAY, expected[4], {case_name, " RESULT_DELAY"});
        reg_check(RESULT_DOPPLER, expected[5], {case_name, " RESULT_DOPPLER"});
        reg_check(RESULT_GAIN, expected[6], {case_name, " RESULT_GAIN"});
        reg_check(RESULT_PEAK, expected[7], {case_name, " RESULT_PEAK"});
        reg_check(RESULT_CELLS, expected[8], {case_name, " RESULT_CELLS"});
        reg_check(RESULT_ENERGY, expected[9], {case_name, " RESULT_ENERGY"});
    endtask

    task automatic check_grid_cells();
        logic [31:0] value;
        int          polls;

        for (int i = 0; i < int'(expected[12]); i++) begin
            grid_read(expected[13 + 2 * i][10:0], value, polls);
            expect_word($sformatf("%s grid cell 0x%03h", case_name, expected[13 + 2 * i][10:0]),
                        value, expected[14 + 2 * i]);
        end

        if (done !== 1'b1) begin
            fail({case_name, " done pin low after completion"});
        end
        if (irq !== (control_shadow != 0)) begin
            fail({case_name, " irq pin does not follow DONE and IRQ_ENABLE"});
        end
    endtask

    // Results, STATUS, DROP_COUNTS and the grid against the vectors
    task automatic check_results(input logic [31:0] extra_broken);
        check_result_registers();
        reg_check(STATUS, expected[10] | CAPTURE_FREE, {case_name, " STATUS"});
        reg_check(DROP_COUNTS, expected[11] + (extra_broken << 16), {case_name, " DROP_COUNTS"});
        check_grid_cells();
    endtask

    // Dropped pairs against the segments that started while BUSY
    task automatic check_dropped_pairs();
        logic [31:0] counts;
        int          started;
        int          dropped;

        started = 0;
        for (int p = 0; p < source.pairs_sent && p < source.MAX_PAIRS; p += 256) begin
            if (source.pair_time[p] < done_time) begin
                started++;
            end
        end
        reg_read(DROP_COUNTS, counts);
        dropped = int'(counts[15:0]);
        if (dropped % 256 != 0) begin
            fail($sformatf("DROPPED_PAIRS %0d is not whole segments", dropped));
        end
        if (dropped / 256 > started - used_segments || dropped / 256 < started - used_segments - 2) begin
            fail($sformatf("DROPPED_PAIRS %0d against %0d segments started and %0d used",
                           dropped, started, used_segments));
        end
    endtask

    task automatic acquire(input string name, input logic [31:0] control, input int broken_every);
        logic [31:0] status;

        load_case(name);
        configure();
        source.broken_every      = broken_every;
        source.broken_limit      = (broken_every > 0) ? 8 : 0;
        source.broken_first_pair = 4;
        start_acquisition(control);
        wait_done(3000.0, 2000.0, status);
        source.broken_every = 0;
        check_results(source.broken_sent);
        check_dropped_pairs();
    endtask

    // -------------------------------------------------------------------------
    // Run: workload
    // -------------------------------------------------------------------------

    // Coarse pass end to ZOOM seen: interpolation, crossing and polling
    localparam real COARSE_SLACK_NS = 30000.0;

    // Row schedule of a coarse segment at two lanes, in core cycles from the
    // clock edge that takes its forward command. The last stage of row r
    // runs with the product of row r+1 and the grid update for
    // OVERLAP_CYCLES cycles from OVERLAP_FIRST + r * ROW_CYCLES. Row 7 has
    // no row after it.
    localparam int SEGMENT_CYCLES = 7079;
    localparam int ROW_CYCLES     = 700;
    localparam int OVERLAP_FIRST  = 2107;
    localparam int OVERLAP_CYCLES = 63;
    localparam int OVERLAP_ROWS   = 7;

    // A full buffer starts the first coarse segment five core cycles after
    // the clock edge that first samples the pair request. The request
    // toggles two sample cycles after the second beat of the pair is
    // sampled, and pair_time holds the edge that samples the first beat.
    localparam real SAMPLE_PERIOD_NS = 10.0;
    localparam int  START_CYCLES     = 5;

    // Time of the first core clock rising edge after the given time
    function automatic realtime clock_edge_after(input realtime moment);
        realtime first_edge;

        first_edge = 1.0 + period_ns / 2.0;
        return first_edge + real'($floor((moment - first_edge) / period_ns) + 1.0) * period_ns;
    endfunction

    // Capture fills a buffer through the window when the last pair sampled
    // before it and the first pair sampled after it belong to one segment
    function automatic bit capture_running(input realtime from_time, input realtime to_time);
        int leading;
        int trailing;

        leading  = -1;
        trailing = -1;
        for (int p = 0; p < source.pairs_sent && p < source.MAX_PAIRS; p++) begin
            if (source.pair_time[p] <= from_time) begin
                leading = p;
            end
            if (trailing < 0 && source.pair_time[p] >= to_time) begin
                trailing = p;
            end
        end
        return leading >= 0 && trailing > leading + 1 && leading / 256 == trailing / 256;
    endfunction

    task automatic run_workload();
        logic [31:0] status;
        logic [31:0] cycles;
        realtime     coarse_start;
        int          segments;
        realtime     request_edge;
        realtime     final_start;
        realtime     peak_start;
        realtime     peak_end;
        int          peak_row;

        load_case("workload");
        configure();
        start_acquisition(IRQ_ENABLE);

        fork
            begin
                wait (source.pairs_sent >= 256);
                coarse_start = $realtime;
            end
            wait_done(3000.0, 2000.0, status);
        join

        check_results(0);
        check_dropped_pairs();

        // Coarse pass timing, bracketed by the bench's own times
        reg_read(COARSE_CYCLES, cycles);
        segments = (expected[0][7:0] == 0) ? 256 : int'(expected[0][7:0]);
        $display("FIGURE segment_cycles %0d", (cycles + segments / 2) / segments);
        $display("FIGURE coarse_start_ns %0d", longint'(coarse_start));
        $display("FIGURE coarse_end_ns %0d", longint'(zoom_time));
        if (zoom_time == 0) begin
            fail("STATUS.ZOOM never seen during the workload");
        end else if (real'(cycles) * period_ns > zoom_time - coarse_start
                     || real'(cycles) * period_ns < zoom_time - coarse_start - COARSE_SLACK_NS) begin
            fail($sformatf("COARSE_CYCLES %0d does not fit between %0.0f ns and %0.0f ns",
                           cycles, coarse_start, zoom_time));
        end

        // Peak power window, in the final coarse segment because the first
        // segment writes the grid without reading it and only the final one
        // updates the running peak. Later segments start back to back, which
        // COARSE_CYCLES confirms.
        if (cycles != segments * SEGMENT_CYCLES) begin
            fail($sformatf("COARSE_CYCLES %0d is not %0d segments of %0d cycles, so the peak window is unknown",
                           cycles, segments, SEGMENT_CYCLES));
        end
        request_edge = clock_edge_after(source.pair_time[255] + 3.0 * SAMPLE_PERIOD_NS);
        final_start  = request_edge + real'(START_CYCLES + (segments - 1) * SEGMENT_CYCLES) * period_ns;
        peak_row     = -1;
        for (int r = 0; r < OVERLAP_ROWS && peak_row < 0; r++) begin
            peak_start = final_start + real'(OVERLAP_FIRST + r * ROW_CYCLES) * period_ns;
            peak_end   = peak_start + real'(OVERLAP_CYCLES) * period_ns;
            if (capture_running(peak_start, peak_end)) begin
                peak_row = r;
            end
        end
        if (peak_row < 0) begin
            fail("no row of the final coarse segment overlaps a capture fill");
        end

        // Each cycle's switching starts at its rising edge, so the window
        // is moved back a quarter period to count whole cycles
        $display("FIGURE peak_row %0d", peak_row);
        $display("FIGURE peak_start_ns %0.3f", peak_start - period_ns / 4.0);
        $display("FIGURE peak_end_ns %0.3f", peak_end - period_ns / 4.0);
    endtask

    // -------------------------------------------------------------------------
    // Run: registers
    // -------------------------------------------------------------------------

    typedef struct {
        logic [6:0]  address;
        logic [31:0] mask;
    } field_t;

    task automatic run_registers();
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
        field_t      rw [4] = '{
            '{SEGMENTS,      32'h0000_FFFF},
            '{DOPPLER_BASE,  32'h0000_00FF},
            '{PRODUCT_SHIFT, 32'h0000_000F},
            '{GRID_WINDOW,   32'h0000_07FF}
        };
        logic [6:0]  read_only [11] = '{ID, STATUS, RESULT_DELAY, RESULT_DOPPLER, RESULT_GAIN,
                                       RESULT_PEAK, RESULT_CELLS, RESULT_ENERGY, COARSE_CYCLES,
                                       DROP_COUNTS, GRID_DATA};
        logic [31:0] prior [11];

        // Values after reset
        reg_check(ID, ID_VALUE, "ID");
        for (int i = 1; i < 11; i++) begin
            reg_check(read_only[i], (read_only[i] == STATUS) ? IDLE_STATUS : 32'h0,
                      $sformatf("register 0x%02h after reset", read_only[i]));
        end
        reg_check(CONTROL, 32'h0, "CONTROL after reset");
        for (int i = 0; i < 4; i++) begin
            reg_check(rw[i].address, 32'h0, $sformatf("register 0x%02h after reset", rw[i].address));
        end

        // Read-back of the writable fields
        foreach (patterns[k]) begin
            foreach (rw[i]) begin
                reg_write(rw[i].address, patterns[k]);
                reg_read(rw[i].address, value);
                if (rw[i].address == GRID_WINDOW) begin
                    reg_read(rw[i].address, value);
                    if ((value & VALID) == 0) begin
                        fail("GRID_WINDOW VALID not set after an idle grid read");
                    end
                    value = value & ~VALID;
                end
                expect_word($sformatf("read-back of 0x%02h", rw[i].address), value, patterns[k] & rw[i].mask);
            end
        end

        // IRQ_ENABLE alone reads back, action bits read as zero
        reg_write(CONTROL, 32'hFFFF_FFF4);
        reg_check(CONTROL, IRQ_ENABLE, "CONTROL read-back with IRQ_ENABLE");
        reg_write(CONTROL, 32'h0);
        reg_check(CONTROL, 32'h0, "CONTROL read-back cleared");

        // Read-only registers ignore writes
        foreach (read_only[i]) begin
            reg_read(read_only[i], prior[i]);
            reg_write(read_only[i], 32'hFFFF_FFFF);
            reg_check(read_only[i], prior[i], $sformatf("read-only register 0x%02h after a write", read_only[i]));
        end

        // Unlisted addresses read zero and hold nothing
        reg_write(SEGMENTS, 32'h0000_1234);
        reg_write(DOPPLER_BASE, 32'h0000_0056);
        reg_write(PRODUCT_SHIFT, 32'h0000_0007);
        for (int a = 6; a < 128; a++) begin
            if (a == 8) begin
                a = 7'h12;
            end
            reg_write(7'(a), 32'hFFFF_FFFF);
            reg_check(7'(a), 32'h0, $sformatf("unlisted address 0x%02h", a));
        end
        reg_check(SEGMENTS, 32'h0000_1234, "SEGMENTS after writes to unlisted addresses");
        reg_check(DOPPLER_BASE, 32'h0000_0056, "DOPPLER_BASE after writes to unlisted addresses");
        reg_check(PRODUCT_SHIFT, 32'h0000_0007, "PRODUCT_SHIFT after writes to unlisted addresses");
        reg_check(CONTROL, 32'h0, "CONTROL after writes to unlisted addresses");
        reg_check(STATUS, IDLE_STATUS, "STATUS after writes to unlisted addresses");

        // START with SOFT_RESET starts nothing
        reg_write(CONTROL, START | SOFT_RESET);
        reg_check(STATUS, IDLE_STATUS, "STATUS after START with SOFT_RESET");
        reg_check(SEGMENTS, 32'h0000_1234, "SEGMENTS kept by the soft reset");
        expect_pins(1'b0, 1'b0, "after START with SOFT_RESET");

        // START while BUSY and a configuration write while BUSY
        load_case("short_0");
        configure();
        start_acquisition(32'h0);
        wait (source.pairs_sent >= 100);
        reg_write(CONTROL, START);
        reg_write(SEGMENTS, expected[0] ^ 32'h0000_0101);
        reg_check(SEGMENTS, expected[0] ^ 32'h0000_0101, "SEGMENTS written while BUSY");
        reg_write(DOPPLER_BASE, expected[1] ^ 32'h0000_0003);
        reg_write(PRODUCT_SHIFT, expected[2] ^ 32'h0000_0005);
        wait_zoom();
        reg_write(SEGMENTS, expected[0] ^ 32'h0000_0303);
        reg_write(DOPPLER_BASE, expected[1] ^ 32'h0000_0002);
        reg_write(PRODUCT_SHIFT, expected[2] ^ 32'h0000_0003);
        wait_done(3000.0, 2000.0, status);
        check_results(0);
        expect_pins(1'b1, 1'b0, "DONE with IRQ_ENABLE clear");

        // irq follows IRQ_ENABLE while DONE is set
        reg_write(CONTROL, IRQ_ENABLE);
        expect_pins(1'b1, 1'b1, "DONE with IRQ_ENABLE set");
        reg_write(CONTROL, 32'h0);
        expect_pins(1'b1, 1'b0, "IRQ_ENABLE cleared again");
        reg_write(CONTROL, IRQ_ENABLE);
        expect_pins(1'b1, 1'b1, "IRQ_ENABLE set again");

        // DONE_CLEAR with START starts with DONE clear
        configure();
        start_acquisition(DONE_CLEAR | IRQ_ENABLE);
        reg_read(STATUS, status);
        expect_word("STATUS after START with DONE_CLEAR", status & (BUSY | DONE), BUSY);
        expect_pins(1'b0, 1'b0, "running after START with DONE_CLEAR");
        wait_done(3000.0, 2000.0, status);
        check_results(0);

        // DONE_CLEAR alone
        reg_write(CONTROL, DONE_CLEAR | IRQ_ENABLE);
        reg_check(STATUS, (expected[10] & ~(DONE | BUSY)) | CAPTURE_FREE, "STATUS after DONE_CLEAR");
        expect_pins(1'b0, 1'b0, "after DONE_CLEAR");
        reg_check(CONTROL, IRQ_ENABLE, "CONTROL after DONE_CLEAR");
    endtask

    // -------------------------------------------------------------------------
    // Run: grid_read
    // -------------------------------------------------------------------------

    // Small generator of gaps, independent of the simulator's seed
    int unsigned jitter_state = 32'h1234_5678;

    function automatic int unsigned jitter(input int unsigned range);
        jitter_state = jitter_state * 32'd1664525 + 32'd1013904223;
        return (jitter_state >> 8) % range;
    endfunction

    task automatic run_grid_read();
        logic [31:0] status;
        logic [31:0] window;
        logic [31:0] value;
        logic [31:0] data_before;
        logic [31:0] previous_data;
        logic [31:0] last_value [64];
        int          decreases [64];
        bit          seen [64];
        int          cells;
        int          reads;
        int          waited;
        int          polls;
        int          pick;
        bit          previous_known;

        spi.setup_ns = SCK_HALF_NS;
        spi.hold_ns  = SCK_HALF_NS;
        spi.gap_ns   = CS_HIGH_MIN_NS;
        load_case("workload");
        configure();
        cells = (int'(expected[12]) > 64) ? 64 : int'(expected[12]);
        for (int i = 0; i < 64; i++) begin
            seen[i]           = 1'b0;
            decreases[i]      = 0;
        end
        start_acquisition(IRQ_ENABLE);
        reads         = 0;
        waited        = 0;
        previous_data  = 32'h0;
        previous_known = 1'b0;

        // Reads at scattered times while BUSY
        forever begin
            #(200.0 + real'(jitter(1200)));
            pick = int'(jitter(cells));

            // An abandoned read of a neighbour ahead of some reads
            if (jitter(4) == 0) begin
                reg_write(GRID_WINDOW, {21'h0, expected[13 + 2 * ((pick + 1) % cells)][10:0]});
                previous_known = 1'b0;
            end

            reg_write(GRID_WINDOW, {21'h0, expected[13 + 2 * pick][10:0]});
            reg_read(GRID_WINDOW, window);
            expect_word("GRID_WINDOW address while BUSY", window & 32'h7FFF_FFFF,
                        {21'h0, expected[13 + 2 * pick][10:0]});
            polls = 1;
            data_before = previous_data;
            while ((window & VALID) == 0 && polls < 4) begin
                reg_read(GRID_DATA, data_before);
                reg_read(GRID_WINDOW, window);
                polls++;
            end
            if ((window & VALID) == 0) begin
                fail("grid read never VALID while BUSY");
            end
            if (polls > 1) begin
                waited++;
            end
            reg_read(GRID_DATA, value);
            if (polls > 1 && previous_known && data_before != previous_data && data_before != value) begin
                fail($sformatf("GRID_DATA before VALID is 0x%08h, neither 0x%08h nor 0x%08h",
                               data_before, previous_data, value));
            end
            previous_data  = value;
            previous_known = 1'b1;
            reads++;

            // A cell only grows within a pass, and drops at most twice: from
            // the memory's earlier content to the coarse pass, and from the
            // coarse pass to the zoom pass
            reg_read(STATUS, status);
            if (seen[pick] && value < last_value[pick]) begin
                decreases[pick]++;
                if (decreases[pick] > 2) begin
                    fail($sformatf("grid cell 0x%03h went 0x%08h to 0x%08h", expected[13 + 2 * pick][10:0],
                                   last_value[pick], value));
                end
            end
            seen[pick]       = 1'b1;
            last_value[pick] = value;
            if ((status & ZOOM) != 0 && zoom_time == 0) begin
                zoom_time = spi.frame_end;
            end
            if ((status & DONE) != 0) begin
                break;
            end
            if ($realtime > start_time + 3.0e6) begin
                fail("no DONE during the grid reads");
                break;
            end
        end
        $display("grid reads while BUSY: %0d, %0d of them seen pending", reads, waited);

        check_results(0);

        // A window write replacing another: only the second address completes
        reg_write(GRID_WINDOW, {21'h0, expected[13][10:0]});
        reg_write(GRID_WINDOW, {21'h0, expected[15][10:0]});
        reg_read(GRID_WINDOW, window);
        expect_word("GRID_WINDOW after a replacing write", window, VALID | {21'h0, expected[15][10:0]});
        reg_check(GRID_DATA, expected[16], "GRID_DATA after a replacing write");
    endtask

    // -------------------------------------------------------------------------
    // Run: cs_hold
    // -------------------------------------------------------------------------

    task automatic cut_write(input logic [6:0] address, input logic [31:0] value, input int edges);
        logic [47:0] seen;

        host_frame({1'b0, address, value, 8'h00}, edges, seen);
        if (seen !== '0) begin
            fail($sformatf("spi_miso not low in a cut write frame of %0d edges", edges));
        end
    endtask

    task automatic run_cs_hold();
        logic [31:0] value;
        logic [47:0] seen;
        int          cuts [6] = '{1, 8, 9, 20, 38, 39};

        spi.setup_ns = SCK_HALF_NS;
        spi.hold_ns  = SCK_HALF_NS;
        spi.gap_ns   = CS_HIGH_MIN_NS;

        // Each write lands once, with its value
        for (int k = 0; k < 8; k++) begin
            reg_write(SEGMENTS, 32'h0000_0101 * (k + 1));
            reg_check(SEGMENTS, 32'h0000_0101 * (k + 1), "SEGMENTS at the shortest chip select");
            reg_write(DOPPLER_BASE, 32'(8'h3C + 8'(k)));
            reg_check(DOPPLER_BASE, 32'(8'h3C + 8'(k)), "DOPPLER_BASE at the shortest chip select");
            reg_write(PRODUCT_SHIFT, 32'(k + 1));
            reg_check(PRODUCT_SHIFT, 32'(k + 1), "PRODUCT_SHIFT at the shortest chip select");
            reg_write(GRID_WINDOW, 32'h0000_0123 + 32'(k));
            reg_read(GRID_WINDOW, value);
            reg_read(GRID_WINDOW, value);
            expect_word("GRID_WINDOW at the shortest chip select", value, VALID | (32'h0000_0123 + 32'(k)));
            reg_write(CONTROL, (k % 2 == 0) ? IRQ_ENABLE : 32'h0);
            reg_check(CONTROL, (k % 2 == 0) ? IRQ_ENABLE : 32'h0, "CONTROL at the shortest chip select");
        end
        reg_check(ID, ID_VALUE, "ID at the shortest chip select");
        reg_check(STATUS, IDLE_STATUS, "STATUS at the shortest chip select");

        // Frames cut short write nothing
        reg_write(SEGMENTS, 32'h0000_0A0B);
        reg_write(CONTROL, 32'h0);
        foreach (cuts[i]) begin
            cut_write(SEGMENTS, 32'h0000_F0F0, cuts[i]);
            reg_check(SEGMENTS, 32'h0000_0A0B, $sformatf("SEGMENTS after a write frame of %0d edges", cuts[i]));
            cut_write(CONTROL, START | IRQ_ENABLE, cuts[i]);
            reg_check(CONTROL, 32'h0, $sformatf("CONTROL after a write frame of %0d edges", cuts[i]));
            reg_check(STATUS, IDLE_STATUS, $sformatf("STATUS after a START frame of %0d edges", cuts[i]));
        end

        // Bits after the 40th are ignored
        host_frame({1'b0, SEGMENTS, 32'h0000_5A69, 8'hFF}, 48, seen);
        expect_word("spi_miso in a write frame of 48 edges", seen[31:0] | 32'(seen[47:32]), 32'h0);
        reg_check(SEGMENTS, 32'h0000_5A69, "SEGMENTS after a write frame of 48 edges");

        // A read cut short leaves the next frame intact
        host_frame({1'b1, ID, 40'h0}, 30, seen);
        expect_word("first data bits of a cut read", {16'h0, seen[31:18], 2'b00}, {16'h0, ID_VALUE[31:18], 2'b00});
        reg_check(ID, ID_VALUE, "ID after a cut read frame");
        expect_pins(1'b0, 1'b0, "after the cs_hold frames");
    endtask

    // -------------------------------------------------------------------------
    // Run: bursts
    // -------------------------------------------------------------------------

    task automatic run_bursts();
        logic [31:0] counts;
        logic [31:0] status;

        // Pairs with no acquisition are not counted
        source.filler = 1'b1;
        #20000.0;
        reg_check(DROP_COUNTS, 32'h0, "DROP_COUNTS after pairs with no acquisition");
        reg_check(STATUS, IDLE_STATUS, "STATUS after pairs with no acquisition");

        // One- and three-beat bursts among a paced stream
        acquire("short_0", IRQ_ENABLE, 37);
        if (source.broken_sent == 0) begin
            fail("no broken burst was sent");
        end
        $display("broken bursts sent: %0d", source.broken_sent);

        // Continuous stream at 6 Msps: drops follow the segment grid and no
        // pair is overrun
        load_case("short_0");
        configure();
        start_acquisition(IRQ_ENABLE);
        source.paced   = 1'b0;
        source.wrapped = 1'b1;
        wait_done(3000.0, 2000.0, status);
        expect_word("STATUS overrun and flags of a continuous stream", status & SAMPLE_OVERRUN, 32'h0);
        check_dropped_pairs();
        reg_read(DROP_COUNTS, counts);
        $display("continuous stream: %0d pairs sent, DROP_COUNTS 0x%08h", source.pairs_sent, counts);
        if (counts[15:0] == 0) begin
            fail("no segment dropped from a continuous stream through a zoom pass");
        end

        // Pairs after completion change nothing. The stream stops first,
        // since a filler pair right after its last pair would overrun it.
        source.disarm();
        #400.0;
        reg_read(STATUS, status);
        reg_read(DROP_COUNTS, counts);
        source.paced   = 1'b1;
        source.wrapped = 1'b0;
        source.filler  = 1'b1;
        #20000.0;
        reg_check(DROP_COUNTS, counts, "DROP_COUNTS after pairs with no acquisition");
        reg_check(STATUS, status, "STATUS after pairs with no acquisition");

        // Broken bursts count with no acquisition too
        source.filler = 1'b0;
        #400.0;
        source.burst(1);
        #100.0;
        source.burst(3);
        #100.0;
        source.burst(4);
        #400.0;
        reg_check(DROP_COUNTS, counts + 32'h0003_0000, "DROP_COUNTS after broken bursts with no acquisition");

        // rst_n released in each cycle around a pair's first beat, with an
        // acquisition after the releases nearest the beats
        for (int k = -6; k <= 3; k++) begin
            source.disarm();
            source.filler = 1'b1;
            rst_n = 1'b0;
            #(RST_MIN_NS);
            wait_smp_edge(source.FILLER_SPACING - 6);
            #(64.5 + 10.0 * real'(k));
            rst_n = 1'b1;
            #2000.0;
            reg_check(DROP_COUNTS, 32'h0, $sformatf("DROP_COUNTS after a release at beat offset %0d", k));
            if (k == -2 || k == 0 || k == 1) begin
                acquire("short_0", 32'h0, 0);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Runs on vector cases
    // -------------------------------------------------------------------------

    task automatic run_full_scale();
        acquire("full_scale", IRQ_ENABLE, 0);
        acquire("zero_energy", 32'h0, 0);
        if ((expected[10] & (ZERO_ENERGY | FLAT_PEAK)) != (ZERO_ENERGY | FLAT_PEAK) || expected[6] != 0) begin
            fail("zero_energy vectors lack ZERO_ENERGY, FLAT_PEAK or a zero gain");
        end
    endtask

    task automatic run_cases(input string prefix, input int count);
        for (int k = 0; k < count; k++) begin
            acquire($sformatf("%s_%0d", prefix, k), (k % 2 == 0) ? IRQ_ENABLE : 32'h0, 0);
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: resets
    // -------------------------------------------------------------------------

    task automatic check_reset_values(input string where);
        reg_check(ID, ID_VALUE, {"ID ", where});
        reg_check(STATUS, IDLE_STATUS, {"STATUS ", where});
        reg_check(CONTROL, 32'h0, {"CONTROL ", where});
        reg_check(SEGMENTS, 32'h0, {"SEGMENTS ", where});
        reg_check(RESULT_PEAK, 32'h0, {"RESULT_PEAK ", where});
        reg_check(DROP_COUNTS, 32'h0, {"DROP_COUNTS ", where});
        if (done !== 1'b0 || irq !== 1'b0) begin
            fail({"done or irq pin high ", where});
        end
    endtask

    // rst_n at its minimum length, released while spi_cs_n is high
    task automatic pulse_rst_n(input real length_ns);
        rst_n = 1'b0;
        #(length_ns);
        wait (spi_cs_n === 1'b1);
        rst_n = 1'b1;
    endtask

    // Return just after the sample edge whose successor has the given
    // index modulo the filler spacing
    task automatic wait_smp_edge(input int residue);
        do begin
            @(posedge smp_clk);
            #0.5;
        end while (source.edge_count % source.FILLER_SPACING != residue);
    endtask

    task automatic run_resets();
        logic [31:0] status;
        logic [47:0] seen;

        // Frame in the first cycle after the first reset
        read_first_frame();
        check_reset_values("after the first reset");

        // rst_n during an acquisition, an SPI frame and a sample pair
        load_case("short_0");
        configure();
        start_acquisition(IRQ_ENABLE);
        wait (source.pairs_sent >= 300);
        fork
            host_write(SEGMENTS, 32'h0000_0303, seen);
            begin
                #(spi.setup_ns + 36.0 * 40.0);
                @(posedge smp_clk iff smp_valid);
                #3.0;
                rst_n = 1'b0;
                source.disarm();
                pulse_rst_n(RST_MIN_NS);
            end
        join
        read_first_frame();
        check_reset_values("after rst_n during traffic");

        // Soft reset, frame reset and rst_n together, during an acquisition
        configure();
        start_acquisition(IRQ_ENABLE);
        wait (source.pairs_sent >= 200);
        source.disarm();
        spi.gap_ns = 0.0;
        soft_reset(IRQ_ENABLE);
        pulse_rst_n(RST_MIN_NS);
        #(CS_HIGH_MIN_NS);
        spi.gap_ns = 100.0;
        read_first_frame();
        check_reset_values("after all resets together");

        // rst_n swept across a pair handshake into the core
        source.disarm();
        source.filler = 1'b1;
        for (int k = 0; k < 16; k++) begin
            wait_smp_edge(2);
            #(real'(k) * period_ns / 2.0);
            pulse_rst_n(RST_MIN_NS);
            #200.0;
        end
        check_reset_values("after the handshake sweep");

        // rst_n swept across a register write into the core
        for (int k = 0; k < 12; k++) begin
            fork
                host_write(SEGMENTS, 32'h0000_0404, seen);
                begin
                    #(spi.setup_ns + 39.0 * 40.0 - 2.0 * period_ns + real'(k) * period_ns / 2.0);
                    pulse_rst_n(RST_MIN_NS);
                end
            join
            reg_check(SEGMENTS, 32'h0, $sformatf("SEGMENTS after rst_n at step %0d of a write", k));
            reg_write(DOPPLER_BASE, 32'(k + 1));
            reg_check(DOPPLER_BASE, 32'(k + 1), $sformatf("DOPPLER_BASE written after rst_n at step %0d", k));
        end

        // Full acquisition with cut frames, to load the result registers
        configure();
        start_acquisition(IRQ_ENABLE);
        wait (source.pairs_sent >= 400);
        cut_write(SEGMENTS, 32'h0000_7777, 20);
        host_frame({1'b1, SEGMENTS, 40'h0}, 12, seen);
        expect_word("spi_miso in a cut read frame of 12 edges", seen[47:16], 32'h0);
        reg_check(SEGMENTS, expected[0], "SEGMENTS after cut frames during an acquisition");
        wait_done(3000.0, 2000.0, status);
        check_results(0);

        // Soft reset after completion keeps DONE and the grid window, and
        // clears the counts
        source.disarm();
        source.burst(1);
        #400.0;
        reg_check(DROP_COUNTS, 32'h0001_0000, "DROP_COUNTS after a broken burst when done");
        reg_write(GRID_WINDOW, {21'h0, expected[13][10:0]});
        reg_check(GRID_WINDOW, VALID | {21'h0, expected[13][10:0]}, "GRID_WINDOW before a soft reset");
        reg_write(CONTROL, SOFT_RESET | IRQ_ENABLE);
        reg_check(STATUS, DONE | IDLE_STATUS, "STATUS after a soft reset when done");
        reg_check(GRID_WINDOW, VALID | {21'h0, expected[13][10:0]}, "GRID_WINDOW after a soft reset");
        reg_check(GRID_DATA, expected[14], "GRID_DATA after a soft reset");
        reg_check(RESULT_PEAK, 32'h0, "RESULT_PEAK after a soft reset");
        reg_check(RESULT_CELLS, 32'h0, "RESULT_CELLS after a soft reset");
        reg_check(DROP_COUNTS, 32'h0, "DROP_COUNTS after a soft reset");
        expect_pins(1'b1, 1'b1, "soft reset when done");

        // Soft reset during the zoom pass, with a frame during it
        start_acquisition(IRQ_ENABLE);
        wait_zoom();
        source.disarm();
        spi.gap_ns = CS_HIGH_MIN_NS;
        soft_reset(IRQ_ENABLE);
        reg_check(SEGMENTS, expected[0], "SEGMENTS during the soft reset");
        spi.gap_ns = 100.0;
        reg_check(STATUS, IDLE_STATUS, "STATUS after a soft reset in the zoom pass");
        reg_check(CONTROL, IRQ_ENABLE, "CONTROL after a soft reset");
        reg_check(DOPPLER_BASE, expected[1], "DOPPLER_BASE after a soft reset");

        // Acquisition straight after the soft reset
        start_acquisition(IRQ_ENABLE);
        wait_done(3000.0, 2000.0, status);
        check_results(0);
    endtask

    // An ID read whose chip select falls right after rst_n ends
    task automatic read_first_frame();
        logic [31:0] value;

        wait (rst_n === 1'b1);
        #(RELEASE_TO_SELECT_NS);
        reg_read(ID, value);
        expect_word("ID read in the first frame after rst_n", value, ID_VALUE);
    endtask

    task automatic wait_zoom();
        logic [31:0] status;
        realtime     limit;

        limit = $realtime + 2.0e6;
        forever begin
            reg_read(STATUS, status);
            if ((status & ZOOM) != 0) begin
                break;
            end
            if ($realtime > limit) begin
                fail("STATUS.ZOOM never set");
                break;
            end
            #1000.0;
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: reset_release
    // -------------------------------------------------------------------------

    task automatic run_reset_release();
        logic [47:0] seen;
        real         release_points [5] = '{0.5, 10.0, 20.0, 30.0, 39.5};
        int          cut_edges [3] = '{0, 5, 20};

        spi.setup_ns = SCK_HALF_NS;
        spi.hold_ns  = SCK_HALF_NS;
        spi.gap_ns   = 0.0;

        // Release at points while spi_cs_n is high, then a frame at the
        // minimum chip-select setup
        foreach (release_points[i]) begin
            rst_n = 1'b0;
            #(RST_MIN_NS);
            host_read(ID, seen);
            if (seen !== '0) begin
                fail("read frame during rst_n returned data");
            end
            host_write(SEGMENTS, 32'h0000_FFFF, seen);
            #(release_points[i]);
            rst_n = 1'b1;
            #(RELEASE_TO_SELECT_NS);
            host_write(SEGMENTS, 32'h0000_0100 + 32'(i), seen);
            #(CS_HIGH_MIN_NS);
            host_read(SEGMENTS, seen);
            #(CS_HIGH_MIN_NS);
            expect_word($sformatf("SEGMENTS written after release %0.0f ns into the gap", release_points[i]),
                        seen[31:0], 32'h0000_0100 + 32'(i));
            host_read(ID, seen);
            #(CS_HIGH_MIN_NS);
            expect_word("ID after release", seen[31:0], ID_VALUE);

            // Odd and even read counts ahead of the next rst_n
            if (i % 2 == 0) begin
                host_read(ID, seen);
                #(CS_HIGH_MIN_NS);
            end
        end

        // A frame under way when rst_n ends is ignored, even where a whole
        // write word follows the first edges after the release
        foreach (cut_edges[i]) begin
            for (int late = 1; late <= 2; late++) begin
                rst_n = 1'b0;
                #(RST_MIN_NS);
                fork
                    spi.offset_write(cut_edges[i] + late, SEGMENTS, 32'h0000_ABCD);
                    begin
                        #(SCK_HALF_NS / 2.0 + 40.0 * real'(cut_edges[i]));
                        rst_n = 1'b1;
                    end
                join
                #(CS_HIGH_MIN_NS);
                host_read(SEGMENTS, seen);
                #(CS_HIGH_MIN_NS);
                expect_word($sformatf("SEGMENTS after a long frame under way at release, edge %0d", cut_edges[i]),
                            seen[31:0], 32'h0);
            end
        end

        foreach (cut_edges[i]) begin
            rst_n = 1'b0;
            #(RST_MIN_NS);
            fork
                host_write(SEGMENTS, 32'h0000_ABCD, seen);
                begin
                    #(SCK_HALF_NS / 2.0 + 40.0 * real'(cut_edges[i]));
                    rst_n = 1'b1;
                end
            join
            #(CS_HIGH_MIN_NS);
            host_read(SEGMENTS, seen);
            #(CS_HIGH_MIN_NS);
            expect_word($sformatf("SEGMENTS after a frame under way at release, edge %0d", cut_edges[i]),
                        seen[31:0], 32'h0);
            host_write(SEGMENTS, 32'h0000_0055, seen);
            #(CS_HIGH_MIN_NS);
            host_read(SEGMENTS, seen);
            #(CS_HIGH_MIN_NS);
            expect_word("SEGMENTS written in the frame after", seen[31:0], 32'h0000_0055);
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: test_mode
    // -------------------------------------------------------------------------

    task automatic hold_clock();
        clock_held = 1'b1;
        wait (clk === 1'b0);
        #(period_ns);
    endtask

    task automatic pulse_clock(input int edges);
        clock_held = 1'b0;
        repeat (edges) begin
            @(posedge clk);
        end
        hold_clock();
    endtask

    // Test mode changes while both muxed clocks are low, so that the muxes
    // make no edge of their own
    task automatic set_test_mode(input logic level);
        @(negedge smp_clk);
        #1.0;
        test_mode = level;
        #1.0;
    endtask

    task automatic run_test_mode();
        logic [47:0] command;
        logic [47:0] seen;

        // Test-mode reset with the core clock held, during an open frame.
        // The bypass resets every register without a clock edge. After two
        // edges the synchronized resets have ended, and once test mode falls
        // the frame that was open at the release must still be ignored.
        #2000.0;
        hold_clock();
        set_test_mode(1'b1);
        rst_n = 1'b0;
        #(RST_MIN_NS / 2.0);
        spi.select();
        #(RST_MIN_NS / 2.0);
        rst_n = 1'b1;
        #10.0;
        pulse_clock(2);
        set_test_mode(1'b0);
        clock_held = 1'b0;
        #200.0;

        // The rest of a write of SEGMENTS, as if its first two bits had
        // been taken in test mode
        spi.shift_bits({6'b000011, 32'h0000_0A5A, 10'h0}, 38);
        spi.deselect();
        #(CS_HIGH_MIN_NS);
        reg_check(SEGMENTS, 32'h0, "SEGMENTS after a frame open across a test-mode reset");
        reg_check(DROP_COUNTS, 32'h0, "DROP_COUNTS after a test-mode reset with the clocks held");
        check_reset_values("after a test-mode reset with the clocks held");
        reg_write(SEGMENTS, 32'h0000_0A5A);
        reg_check(SEGMENTS, 32'h0000_0A5A, "SEGMENTS written after the test-mode reset");

        // ID read in test mode, where the frame logic runs on clk from the
        // release of rst_n. Each bit is set after a falling edge, and
        // spi_miso is sampled a quarter period after each rising edge.
        command = {1'b1, ID, 40'h0};
        hold_clock();
        set_test_mode(1'b1);
        rst_n = 1'b0;
        #(RST_MIN_NS);
        spi.drive(command[47]);
        rst_n = 1'b1;
        #10.0;
        seen = '0;
        clock_held = 1'b0;
        for (int j = 0; j < 48; j++) begin
            @(posedge clk);
            #(period_ns / 4.0);
            if (j >= 15) begin
                seen[62 - j] = spi_miso;
            end else if (spi_miso !== 1'b0) begin
                fail($sformatf("spi_miso high after edge %0d of a test-mode read", j));
            end
            @(negedge clk);
            #0.5;
            spi.drive((j < 47) ? command[46 - j] : 1'b0);
        end
        hold_clock();
        expect_word("ID read in test mode", seen[47:16], ID_VALUE);
        set_test_mode(1'b0);
        clock_held = 1'b0;

        // Back to functional operation
        #200.0;
        chip_reset(RST_MIN_NS);
        read_first_frame();
        check_reset_values("after test mode");
    endtask

    // -------------------------------------------------------------------------
    // Run: leftover
    // -------------------------------------------------------------------------

    // Edge 39 of a START frame leads the first beat of the first pair after
    // it by this much, which places the start in the middle of the gap
    // between two pairs of a free-running stream
    localparam real SPLICE_LEAD_NS = 80.0;
    localparam int  SPLICE_PAIRS   = 16;

    // A segment may be left in a capture buffer at completion, so
    // CAPTURE_FREE and the drops are judged by the caller
    task automatic check_streamed_results();
        logic [31:0] status;

        check_result_registers();
        reg_read(STATUS, status);
        expect_word({case_name, " STATUS"}, status & ~CAPTURE_FREE, expected[10]);
        check_grid_cells();
    endtask

    // START in the gap before a pair of a free-running stream, and the named
    // case's stream from that pair on
    task automatic splice_start(input string name);
        int      first_pair;
        realtime first_time;
        realtime frame_time;

        first_pair = source.next_pair + SPLICE_PAIRS;
        first_time = source.first_beat_time(first_pair);
        source.splice({"tests/cases/", name, "_stream.hex"}, int'(expected[3]), first_pair);
        frame_time = first_time - SPLICE_LEAD_NS - spi.setup_ns - 78.0 * SCK_HALF_NS;
        #(frame_time - $realtime);
        control_shadow = IRQ_ENABLE;
        reg_write(CONTROL, START | IRQ_ENABLE);
        if (spi.frame_start > frame_time + 0.01 || spi.frame_start < frame_time - 0.01) begin
            fail("START frame of the splice was delayed");
        end
        start_time = spi.frame_end;
        zoom_time  = 0;
    endtask

    task automatic run_leftover();
        logic [31:0] status;
        logic [31:0] counts;
        logic [31:0] configuration [3];
        int          started;

        // Paced stream: a third segment fills buffer 0 during the zoom pass
        // and is never processed
        load_case("leftover_0");
        configure();
        configuration = '{expected[0], expected[1], expected[2]};
        start_acquisition(IRQ_ENABLE);
        wait_done(3000.0, 2000.0, status);
        if (source.pairs_sent != int'(expected[3])
            || source.pair_time[expected[3] - 1] + PAIR_SETTLE_NS > done_time) begin
            fail($sformatf("%0d of %0d pairs of leftover_0 sent before done", source.pairs_sent, expected[3]));
        end
        check_streamed_results();
        reg_check(DROP_COUNTS, expected[11], {case_name, " DROP_COUNTS"});

        // START again with nothing sent since done, and new segments only
        // after it
        load_case("leftover_1");
        if (expected[0] != configuration[0] || expected[1] != configuration[1] || expected[2] != configuration[2]) begin
            fail("leftover_1 needs the configuration of leftover_0");
        end
        start_acquisition(IRQ_ENABLE);
        wait_done(3000.0, 2000.0, status);
        check_results(0);

        // Free-running stream at 6 Msps. Segment 3 is captured once the coarse
        // pass releases buffer 0, and every later one is dropped, so one
        // segment is left over at done.
        load_case("leftover_0");
        start_acquisition(IRQ_ENABLE);
        source.paced   = 1'b0;
        source.wrapped = 1'b1;
        wait_done(3000.0, 2000.0, status);
        check_streamed_results();
        check_dropped_pairs();
        started = 0;
        for (int p = 0; p < source.pairs_sent && p < source.MAX_PAIRS; p += 256) begin
            if (source.pair_time[p] < done_time) begin
                started++;
            end
        end
        reg_read(DROP_COUNTS, counts);
        if (int'(counts[15:0]) != 256 * (started - used_segments - 1)) begin
            fail($sformatf("DROPPED_PAIRS %0d with %0d segments started and %0d used leaves no segment over at done",
                           counts[15:0], started, used_segments));
        end

        // The stream runs on through done and the next START
        #20000.0;
        load_vectors("leftover_1");
        splice_start("leftover_1");
        wait_done(3000.0, 2000.0, status);
        check_streamed_results();
        check_dropped_pairs();
    endtask

    // -------------------------------------------------------------------------
    // Run: start_race
    // -------------------------------------------------------------------------

    // Each step moves edge 39 of the START frame one core cycle later, from
    // 13.5 cycles before the done pin rises to 1.5 cycles after. The half
    // cycle keeps the SPI edge away from the core clock edges.
    localparam int  RACE_STEPS     = 16;
    localparam int  RACE_LEAD      = 6;
    localparam real RACE_SETTLE_NS = 200.0;

    // Unpaced stream, so that no pacing frame competes with the START frame
    task automatic race_acquisition();
        start_acquisition(IRQ_ENABLE);
        source.paced   = 1'b0;
        source.wrapped = 1'b0;
    endtask

    // Clock edge that first samples the request of the first segment's last pair
    task automatic wait_segment_request(output realtime request_edge);
        wait (source.pairs_sent >= 256);
        request_edge = clock_edge_after(source.pair_time[255] + 3.0 * SAMPLE_PERIOD_NS);
    endtask

    task automatic wait_done_rise(input int earlier_rises, input realtime limit);
        while (done_rises == earlier_rises && $realtime < limit) begin
            #(period_ns);
        end
    endtask

    task automatic run_start_race();
        logic [31:0] status;
        realtime     request_edge;
        realtime     done_due;
        realtime     write_edge;
        realtime     frame_time;
        int          done_cycles;
        int          lead;
        int          done_before;
        int          irq_before;
        int          ignored;
        int          started;
        bit          running;

        load_case("short_0");
        configure();

        // Completion time of the case, from a first acquisition
        done_before = done_rises;
        race_acquisition();
        wait_segment_request(request_edge);
        wait_done_rise(done_before, request_edge + 1.0e6);
        if (done_rises != done_before + 1) begin
            fail("no rising edge of done at the end of the first acquisition");
        end
        done_cycles = int'($floor((done_time - request_edge) / period_ns + 0.5));
        $display("done rises %0d core cycles after the request of pair 255", done_cycles);
        #(RACE_SETTLE_NS);
        reg_read(STATUS, status);
        expect_word("STATUS BUSY and DONE after the first acquisition", status & (BUSY | DONE), DONE);

        // START written across the completion
        ignored = 0;
        started = 0;
        running = 1'b0;
        for (int step = 0; step < RACE_STEPS; step++) begin
            lead = RACE_LEAD + RACE_STEPS / 2 - step;
            if (!running) begin
                race_acquisition();
            end
            wait_segment_request(request_edge);
            done_due    = request_edge + real'(done_cycles) * period_ns;
            write_edge  = done_due - (real'(lead) - 0.5) * period_ns;
            frame_time  = write_edge - spi.setup_ns - 78.0 * SCK_HALF_NS;
            done_before = done_rises;
            irq_before  = irq_rises;
            #(frame_time - $realtime);
            control_shadow = IRQ_ENABLE;
            reg_write(CONTROL, START | IRQ_ENABLE);
            if (spi.frame_start > frame_time + 0.01 || spi.frame_start < frame_time - 0.01) begin
                fail($sformatf("START frame of step %0d was delayed", step));
            end
            start_time = spi.frame_end;
            zoom_time  = 0;
            source.arm(spi.frame_end + STREAM_DELAY_NS);

            // One rising edge of done and irq for the acquisition that ends
            wait_done_rise(done_before, done_due + RACE_SETTLE_NS);
            #(RACE_SETTLE_NS);
            reg_read(STATUS, status);
            $display("step %0d: edge 39 %0.1f core cycles before done, STATUS 0x%08h, done %b, irq %b",
                     step, real'(lead) - 0.5, status, done, irq);
            if (done_rises != done_before + 1 || irq_rises != irq_before + 1) begin
                fail($sformatf("done rose %0d times and irq %0d times at the end of the acquisition of step %0d",
                               done_rises - done_before, irq_rises - irq_before, step));
            end else if (done_time > done_due + period_ns / 2.0 || done_time < done_due - period_ns / 2.0) begin
                fail($sformatf("done rose at %0.3f ns, not at %0.3f ns as in the first acquisition",
                               done_time, done_due));
            end

            // Ignored, or a new acquisition with DONE clear
            case (status & (BUSY | DONE))
                DONE: begin
                    ignored++;
                    running = 1'b0;
                    if (lead <= 0) begin
                        fail($sformatf("START ignored at step %0d, written after done rose", step));
                    end
                    if (started > 0) begin
                        fail($sformatf("START ignored at step %0d, later than one that started", step));
                    end
                    if (done !== 1'b1 || irq !== 1'b1) begin
                        fail($sformatf("done %b and irq %b after an ignored START at step %0d", done, irq, step));
                    end
                end
                BUSY: begin
                    started++;
                    running = 1'b1;
                    if (done !== 1'b0 || irq !== 1'b0) begin
                        fail($sformatf("done %b and irq %b after a START taken at step %0d", done, irq, step));
                    end
                end
                default: begin
                    running = (status & BUSY) != 0;
                    fail($sformatf("STATUS 0x%08h after START at step %0d is neither ignored nor started",
                                   status, step));
                end
            endcase
        end

        // Last acquisition and its results
        if (running) begin
            done_before = done_rises;
            irq_before  = irq_rises;
            wait_done(3000.0, 2000.0, status);
            if (done_rises != done_before + 1 || irq_rises != irq_before + 1) begin
                fail($sformatf("done rose %0d times and irq %0d times at the end of the last acquisition",
                               done_rises - done_before, irq_rises - irq_before));
            end
        end
        check_results(0);
        $display("START across the completion: %0d steps ignored, %0d started", ignored, started);
        if (ignored == 0 || started == 0) begin
            fail("the START sweep did not reach both sides of the completion");
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence and watchdog
    // -------------------------------------------------------------------------

    logic [47:0] power_up_frame;

    initial begin
        errors = 0;
        #0.1;
        chip_reset(RST_MIN_NS);

        // From a random start the frame logic's reset, which follows
        // spi_cs_n, has had no edge in simulation. One unjudged frame gives
        // it that edge before the reset that the runs start from.
        #(RELEASE_TO_SELECT_NS);
        host_read(ID, power_up_frame);
        chip_reset(RST_MIN_NS);
        if (test_name != "resets") begin
            #200.0;
        end

        case (test_name)
            "workload":      run_workload();
            "registers":     run_registers();
            "grid_read":     run_grid_read();
            "cs_hold":       run_cs_hold();
            "bursts":        run_bursts();
            "full_scale":    run_full_scale();
            "doppler":       run_cases("doppler", 2);
            "gain":          run_cases("gain", 4);
            "continuous":    run_cases("continuous", 3);
            "resets":        run_resets();
            "reset_release": run_reset_release();
            "test_mode":     run_test_mode();
            "leftover":      run_leftover();
            "start_race":    run_start_race();
            default: begin
                fail({"unknown test ", test_name});
            end
        endcase

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatches in %s", errors, test_name);
        end
        $finish;
    end

    initial begin
        #5.0e6;
        $display("BENCH FAIL: watchdog at %0t in %s", $realtime, test_name);
        $finish;
    end

endmodule
