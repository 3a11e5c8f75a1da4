// =============================================================================
// sample_source.sv
// Sample pair source for the testbench
// =============================================================================

module sample_source (
    input  logic        smp_clk,
    output logic        smp_valid,
    output logic [23:0] smp_data
);

    localparam int MAX_PAIRS = 8192;

    // Stream of the loaded case
    logic [47:0] stream [MAX_PAIRS];
    realtime     pair_time [MAX_PAIRS];
    int          pair_count;

    // Edge bookkeeping
    longint  edge_count;
    longint  origin;
    realtime arm_time;
    bit      armed;
    int      next_pair;
    int      base_pair;
    int      pairs_sent;

    // Paced streams wait at each segment boundary for a grant, and a
    // wrapped stream repeats its pairs without end
    localparam int POINTS = 256;
    bit      paced;
    bit      wrapped;
    bit      waiting;
    realtime wait_time;

    // Pairs outside the stream, every FILLER_SPACING edges
    localparam int FILLER_SPACING = 17;
    bit      filler;
    bit      filler_second;

    // Broken bursts placed in the gap after a stream pair
    int      broken_every;
    int      broken_limit;
    int      broken_sent;
    int      broken_first_pair;
    int      broken_length;
    int      broken_after;
    bit      broken_open;

    initial begin
        smp_valid         = 1'b0;
        smp_data          = '0;
        pair_count        = 0;
        edge_count        = 0;
        origin            = -1;
        armed             = 1'b0;
        next_pair         = 0;
        base_pair         = 0;
        pairs_sent        = 0;
        paced             = 1'b1;
        wrapped           = 1'b0;
        waiting           = 1'b0;
        wait_time         = 0;
        filler            = 1'b0;
        filler_second     = 1'b0;
        broken_every      = 0;
        broken_limit      = 0;
        broken_sent       = 0;
        broken_first_pair = 0;
        broken_length     = 0;
        broken_after      = -1;
        broken_open       = 1'b0;
    end

    // Stream that replaces the armed one from a given pair on, with no gap
    // in the pair spacing
    logic [47:0] spliced [MAX_PAIRS];
    int          spliced_count;
    int          splice_pair;

    // Latest sample clock edge
    realtime edge_clock;
    realtime edge_period;

    initial begin
        spliced_count = 0;
        splice_pair   = -1;
        edge_clock    = 0;
        edge_period   = 0;
    end

    // Load a stream file and clear the progress counters
    task automatic load(input string path, input int count);
        for (int p = 0; p < MAX_PAIRS; p++) begin
            stream[p] = '0;
        end
        $readmemh(path, stream);
        pair_count   = count;
        origin       = -1;
        armed        = 1'b0;
        waiting      = 1'b0;
        next_pair    = 0;
        base_pair    = 0;
        pairs_sent   = 0;
        broken_sent  = 0;
        broken_after = -1;
        splice_pair  = -1;
    endtask

    // Stream cycle 0 is the first edge at or after the given time
    task automatic arm(input realtime start_time);
        arm_time     = start_time;
        origin       = -1;
        waiting      = 1'b0;
        next_pair    = 0;
        base_pair    = 0;
        pairs_sent   = 0;
        broken_sent  = 0;
        broken_after = -1;
        splice_pair  = -1;
        armed        = 1'b1;
    endtask

    task automatic disarm();
        armed   = 1'b0;
        waiting = 1'b0;
        origin  = -1;
    endtask

    // Next segment from the second edge after the grant
    task automatic grant();
        if (waiting) begin
            base_pair = next_pair;
            origin    = edge_count + 1;
            waiting   = 1'b0;
        end
    endtask

    // One burst of the given length, sent while no stream is armed
    int burst_left;

    initial begin
        burst_left = 0;
    end

    task automatic burst(input int length);
        burst_left = length;
        wait (burst_left == 0);
        @(posedge smp_clk);
        #3.0;
    endtask

    function automatic longint pair_edge(input int p);
        return (50 * longint'(p)) / 3;
    endfunction

    task automatic splice(input string path, input int count, input int at_pair);
        for (int p = 0; p < MAX_PAIRS; p++) begin
            spliced[p] = '0;
        end
        $readmemh(path, spliced);
        spliced_count = count;
        splice_pair   = at_pair;
    endtask

    // Time of the edge that samples the first beat of a pair of the armed,
    // unpaced stream
    function automatic realtime first_beat_time(input int p);
        return edge_clock + edge_period * real'(origin + pair_edge(p - base_pair) + 1 - edge_count);
    endfunction

    // Drive each beat 2 ns after the previous rising edge
    always @(posedge smp_clk) begin
        longint  cycle;
        realtime edge_time;
        logic    valid;
        logic [23:0] data;

        edge_count++;
        edge_period = $realtime - edge_clock;
        edge_clock  = $realtime;
        #2.0;
        edge_time = $realtime + 8.0;
        valid     = 1'b0;
        data      = smp_data;

        if (armed && origin < 0 && edge_time >= arm_time) begin
            origin = edge_count;
        end

        // Spliced stream from its first pair on
        if (armed && origin >= 0 && splice_pair >= 0 && next_pair == splice_pair
            && edge_count - origin == pair_edge(next_pair - base_pair)) begin
            stream       = spliced;
            pair_count   = spliced_count;
            origin       = edge_count;
            next_pair    = 0;
            base_pair    = 0;
            pairs_sent   = 0;
            broken_sent  = 0;
            broken_after = -1;
            splice_pair  = -1;
        end

        // Hold at a segment boundary until granted
        if (armed && origin >= 0 && paced && !waiting && next_pair > base_pair
            && next_pair % POINTS == 0 && next_pair < pair_count
            && edge_count - origin > pair_edge(next_pair - base_pair - 1) + 1) begin
            waiting   = 1'b1;
            wait_time = $realtime;
        end

        // Stream pairs and broken bursts
        if (armed && origin >= 0 && !waiting && (wrapped || next_pair < pair_count)) begin
            cycle = edge_count - origin;
            if (cycle == pair_edge(next_pair - base_pair)) begin
                valid = 1'b1;
                data  = stream[next_pair % pair_count][47:24];
                if (next_pair < MAX_PAIRS) begin
                    pair_time[next_pair] = edge_time;
                end
            end else if (cycle == pair_edge(next_pair - base_pair) + 1) begin
                valid = 1'b1;
                data  = stream[next_pair % pair_count][23:0];
                next_pair++;
                pairs_sent++;
            end else if (next_pair > 0 && broken_every > 0 && broken_sent < broken_limit
                         && next_pair > broken_first_pair && next_pair - 1 != broken_after
                         && (next_pair - 1) % broken_every == 0) begin
                broken_length = (broken_sent % 2 == 0) ? 1 : 3;
                if (cycle >= pair_edge(next_pair - base_pair - 1) + 7
                    && cycle < pair_edge(next_pair - base_pair - 1) + 7 + broken_length) begin
                    valid = 1'b1;
                    data  = 24'(~stream[(next_pair - 1) % pair_count][47:24]);
                    broken_open = 1'b1;
                end else if (broken_open) begin
                    broken_open  = 1'b0;
                    broken_after = next_pair - 1;
                    broken_sent++;
                end
            end
        end

        // Free-running pairs while no stream is armed
        else if (filler_second) begin
            valid         = 1'b1;
            data          = 24'($urandom);
            filler_second = 1'b0;
        end else if (burst_left > 0 && !armed) begin
            valid = 1'b1;
            data  = 24'($urandom);
            burst_left--;
        end else if (filler && !armed && edge_count % FILLER_SPACING == 0) begin
            valid         = 1'b1;
            data          = 24'($urandom);
            filler_second = 1'b1;
        end

        smp_valid = valid;
        smp_data  = data;
    end

endmodule
