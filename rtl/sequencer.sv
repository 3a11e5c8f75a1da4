// =============================================================================
// sequencer.sv
// Pass and segment schedule, interpolation and complex gain
// =============================================================================

module sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        start,
    input  logic [7:0]  cfg_coarse_segments,
    input  logic [7:0]  cfg_zoom_segments,
    input  logic [7:0]  cfg_doppler_base,
    input  logic [3:0]  cfg_product_shift,
    output logic        busy,
    output logic        zoom,
    output logic        finish,
    output logic        capture_run,
    output logic        capture_start,
    input  logic [1:0]  buffer_full,
    output logic [1:0]  buffer_release,
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [1:0]  cmd_op,
    output logic        cmd_buffer,
    output logic [2:0]  cmd_frac,
    output logic        cmd_energy,
    output logic [7:0]  cmd_energy_last,
    output logic [7:0]  cmd_bin,
    output logic [2:0]  cmd_row,
    output logic        cmd_first,
    output logic        cmd_final,
    output logic [3:0]  product_shift,
    input  logic        engine_idle,
    input  logic [31:0] ref_energy,
    output logic        peak_clear,
    input  logic [31:0] peak_value,
    input  logic [2:0]  peak_row,
    input  logic [7:0]  peak_delay,
    input  logic [15:0] peak_re,
    input  logic [15:0] peak_im,
    input  logic        detect_idle,
    output logic        seq_read_request,
    output logic [2:0]  seq_read_row,
    output logic [7:0]  seq_read_delay,
    input  logic        seq_read_done,
    input  logic [31:0] seq_read_data,
    output logic [15:0] result_delay,
    output logic [15:0] result_doppler,
    output logic [15:0] result_gain_re,
    output logic [15:0] result_gain_im,
    output logic [31:0] result_peak,
    output logic [2:0]  coarse_row,
    output logic [7:0]  coarse_delay,
    output logic [2:0]  zoom_row,
    output logic [7:0]  zoom_delay,
    output logic [31:0] result_energy,
    output logic [31:0] coarse_cycles,
    output logic        flat_peak,
    output logic        edge_row,
    output logic        zero_energy
);

    localparam logic [1:0] FWD_BOTH = 2'd0;
    localparam logic [1:0] FWD_COMP = 2'd1;
    localparam logic [1:0] ROW      = 2'd2;

    typedef enum logic [3:0] {
        IDLE,
        WAIT_BUFFER,
        FORWARD,
        ROW_COMMAND,
        DRAIN,
        INTERPOLATE,
        NEIGHBOUR,
        DIVIDE,
        APPLY
    } state_t;

    typedef enum logic [2:0] {
        COARSE_DOPPLER,
        ZOOM_DELAY,
        ZOOM_DOPPLER,
        GAIN_RE,
        GAIN_IM
    } step_t;

    state_t state;
    step_t  step;

    // -------------------------------------------------------------------------
    // Configuration and counters
    // -------------------------------------------------------------------------

    logic [7:0] coarse_segments;
    logic [7:0] zoom_segments;
    logic [7:0] doppler_base;
    logic [7:0] segment;
    logic [2:0] row;
    logic       buffer;
    logic       coarse_timing;

    logic       begin_run;
    logic       command_taken;
    logic       last_row;
    logic       last_segment;
    logic       drained;
    logic       segment_done;

    assign begin_run     = start & ~busy;
    assign command_taken = cmd_valid & cmd_ready;
    assign last_row      = (row == 3'd7);

    // Both flags are registered to keep the segment count compare and the
    // idle inputs off the wide result enables. The segment and pass change
    // only on the way into WAIT_BUFFER, which lasts a cycle before the flag
    // is next read, and the datapath stays idle once drained, so each flag
    // holds its combinational value whenever it is used.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_segment <= 1'b0;
            drained      <= 1'b0;
        end else begin
            last_segment <= (segment == (zoom ? zoom_segments : coarse_segments) - 8'd1);
            drained      <= (state == DRAIN) & engine_idle & detect_idle;
        end
    end

    assign segment_done = (state == DRAIN) & drained;

    // -------------------------------------------------------------------------
    // Engine commands
    // -------------------------------------------------------------------------

    // Zoom offset o_k = c8 + k - 4 in eighths of a bin, for the command row
    // and, after the zoom pass, for the zoom peak row
    logic signed [11:0] c8;
    logic signed [11:0] offset;

    assign offset = c8 + $signed({9'd0, row}) - 12'sd4;

    assign cmd_valid       = (state == FORWARD) | (state == ROW_COMMAND);
    assign cmd_op          = (state == ROW_COMMAND) ? ROW
                           : (zoom && row != 3'd0) ? FWD_COMP : FWD_BOTH;
    assign cmd_buffer      = buffer;
    assign cmd_frac        = zoom ? offset[2:0] : 3'd0;
    assign cmd_energy      = zoom & (row == 3'd0);
    assign cmd_energy_last = ~coarse_delay;
    assign cmd_bin         = zoom ? offset[10:3] : doppler_base + {5'd0, row};
    assign cmd_row         = row;
    assign cmd_first       = (segment == 8'd0);
    assign cmd_final       = last_segment;

    // -------------------------------------------------------------------------
    // Interpolation operands
    // -------------------------------------------------------------------------

    // numerator = Pp - Pm and denominator = 2 P0 - Pm - Pp, built as the
    // two neighbours arrive. P0 is the peak, so the denominator is never
    // negative and 34 bits hold every step.
    logic               neighbour;
    logic               requested;
    logic signed [33:0] numerator;
    logic        [33:0] denominator;
    logic        [2:0]  centre_row;
    logic        [7:0]  centre_delay;
    logic               doppler_step;
    logic               gain_step;

    assign centre_row   = zoom ? zoom_row : coarse_row;
    assign centre_delay = zoom ? zoom_delay : coarse_delay;
    assign doppler_step = (step == COARSE_DOPPLER) | (step == ZOOM_DOPPLER);
    assign gain_step    = (step == GAIN_RE) | (step == GAIN_IM);

    assign seq_read_request = (state == NEIGHBOUR) & ~requested;
    assign seq_read_row     = doppler_step ? centre_row + (neighbour ? 3'd1 : 3'd7) : centre_row;
    assign seq_read_delay   = doppler_step ? centre_delay : centre_delay + (neighbour ? 8'd1 : 8'd255);

    // -------------------------------------------------------------------------
    // Shared divider
    // -------------------------------------------------------------------------

    logic signed [33:0] operand;
    logic signed [33:0] operand_held;
    logic        [33:0] magnitude;
    logic        [32:0] magnitude_held;
    logic        [2:0]  settled;
    logic        [5:0]  shift;
    logic        [33:0] divisor;
    logic               divide_start;
    logic               divide_done;
    logic        [15:0] quotient;
    logic               overflow;
    logic               zero_divisor;
    logic               negative;

    assign operand   = !gain_step ? numerator
                     : (step == GAIN_RE) ? 34'($signed(peak_re)) : 34'($signed(peak_im));
    assign magnitude = operand_held[33] ? -operand_held : operand_held;
    assign shift     = gain_step ? 6'd29 + {2'd0, product_shift} : 6'd7;
    assign divisor   = gain_step ? {2'd0, result_energy} : denominator;

    // The operand is registered in the second DIVIDE cycle, after the last
    // high half update, its magnitude in the third, and the divider starts
    // in the fourth. The count restarts outside DIVIDE, since two divisions
    // can be only three cycles apart.
    always_ff @(posedge clk) begin
        operand_held   <= operand;
        magnitude_held <= magnitude[32:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= '0;
        end else begin
            settled <= (state == DIVIDE) ? {settled[1:0], 1'b1} : 3'd0;
        end
    end

    assign divide_start = (state == DIVIDE) & settled[2] & ~requested;

    divider shared_divider (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .start          (divide_start),
        .dividend       (magnitude_held),
        .dividend_shift (shift),
        .divisor        (divisor),
        .done           (divide_done),
        .quotient       (quotient),
        .overflow       (overflow),
        .zero_divisor   (zero_divisor)
    );

    // Truncated quotient with its sign, clamped to 16 bits. An interpolation
    // quotient is at most 128, so only the gain can clamp.
    logic               beyond_range;
    logic signed [15:0] outcome;

    assign beyond_range = overflow | quotient[15];
    assign outcome      = negative ? (beyond_range ? 16'sh8000 : -$signed(quotient))
                                   : (beyond_range ? 16'sh7FFF : $signed(quotient));

    logic signed [15:0] step_value;

    // -------------------------------------------------------------------------
    // Coarse Doppler in eighths of a bin
    // -------------------------------------------------------------------------

    logic signed [11:0] base_eighths;
    logic signed [11:0] coarse_eighths;
    logic signed [15:0] rounded;

    assign base_eighths   = $signed({doppler_base[7], doppler_base, 3'd0});
    assign coarse_eighths = base_eighths + $signed({6'd0, coarse_row, 3'd0});
    assign rounded        = (step_value + 16'sd16) >>> 5;

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            step           <= COARSE_DOPPLER;
            busy           <= 1'b0;
            zoom           <= 1'b0;
            finish         <= 1'b0;
            capture_run    <= 1'b0;
            capture_start  <= 1'b0;
            buffer_release <= '0;
            peak_clear     <= 1'b0;
            coarse_segments <= '0;
            zoom_segments  <= '0;
            doppler_base   <= '0;
            product_shift  <= '0;
            segment        <= '0;
            row            <= '0;
            buffer         <= 1'b0;
            coarse_timing  <= 1'b0;
            neighbour      <= 1'b0;
            requested      <= 1'b0;
            negative       <= 1'b0;
        end else if (clear) begin
            state          <= IDLE;
            step           <= COARSE_DOPPLER;
            busy           <= 1'b0;
            zoom           <= 1'b0;
            finish         <= 1'b0;
            capture_run    <= 1'b0;
            capture_start  <= 1'b0;
            buffer_release <= '0;
            peak_clear     <= 1'b0;
            coarse_segments <= '0;
            zoom_segments  <= '0;
            doppler_base   <= '0;
            product_shift  <= '0;
            segment        <= '0;
            row            <= '0;
            buffer         <= 1'b0;
            coarse_timing  <= 1'b0;
            neighbour      <= 1'b0;
            requested      <= 1'b0;
            negative       <= 1'b0;
        end else begin
            finish         <= 1'b0;
            capture_start  <= 1'b0;
            buffer_release <= '0;
            peak_clear     <= 1'b0;

            if (command_taken && !zoom && segment == 8'd0 && cmd_op == FWD_BOTH) begin
                coarse_timing <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (begin_run) begin
                        coarse_segments <= cfg_coarse_segments;
                        zoom_segments   <= cfg_zoom_segments;
                        doppler_base    <= cfg_doppler_base;
                        product_shift   <= cfg_product_shift;
                        busy            <= 1'b1;
                        capture_run     <= 1'b1;
                        capture_start   <= 1'b1;
                        peak_clear      <= 1'b1;
                        segment         <= '0;
                        row             <= '0;
                        buffer          <= 1'b0;
                        state           <= WAIT_BUFFER;
                    end
                end

                // Capture clears its full flags at the end of the cycle in
                // which capture_start is high, so the flags are read only after.
                WAIT_BUFFER: begin
                    if (buffer_full[buffer] && !capture_start) begin
                        state <= FORWARD;
                    end
                end

                FORWARD: begin
                    if (cmd_ready) begin
                        state <= ROW_COMMAND;
                    end
                end

                // Coarse rows share one pair of spectra. Each zoom row has its
                // own derotated composite transform.
                // A coarse segment frees its capture buffer once row 0 is taken,
                // since the engine takes a row only after both spectra are written
                ROW_COMMAND: begin
                    if (cmd_ready) begin
                        if (!zoom && row == 3'd0) begin
                            buffer_release[buffer] <= 1'b1;
                        end

                        if (last_row) begin
                            state <= DRAIN;
                        end else begin
                            row   <= row + 3'd1;
                            state <= zoom ? FORWARD : ROW_COMMAND;
                        end
                    end
                end

                DRAIN: begin
                    if (segment_done) begin
                        buffer_release[buffer] <= zoom;
                        buffer                 <= ~buffer;
                        segment                <= segment + 8'd1;
                        row                    <= '0;
                        state                  <= WAIT_BUFFER;

                        if (last_segment) begin
                            segment <= '0;
                            state   <= INTERPOLATE;
                            if (zoom) begin
                                row  <= peak_row;
                                step <= ZOOM_DELAY;
                            end else begin
                                coarse_timing <= 1'b0;
                                step          <= COARSE_DOPPLER;
                            end
                        end
                    end
                end

                INTERPOLATE: begin
                    neighbour <= 1'b0;
                    requested <= 1'b0;
                    if (gain_step) begin
                        state <= DIVIDE;
                    end else if (doppler_step && (centre_row == 3'd0 || centre_row == 3'd7)) begin
                        state <= APPLY;
                    end else begin
                        state <= NEIGHBOUR;
                    end
                end

                NEIGHBOUR: begin
                    if (seq_read_request) begin
                        requested <= 1'b1;
                    end
                    if (seq_read_done) begin
                        requested <= 1'b0;
                        neighbour <= 1'b1;
                        if (neighbour) begin
                            state <= DIVIDE;
                        end
                    end
                end

                DIVIDE: begin
                    if (divide_start) begin
                        requested <= 1'b1;
                        negative  <= operand_held[33];
                    end
                    if (divide_done) begin
                        requested <= 1'b0;
                        state     <= APPLY;
                    end
                end

                APPLY: begin
                    state <= INTERPOLATE;
                    case (step)
                        COARSE_DOPPLER: begin
                            zoom       <= 1'b1;
                            peak_clear <= 1'b1;
                            state      <= WAIT_BUFFER;
                        end
                        ZOOM_DELAY:   step <= ZOOM_DOPPLER;
                        ZOOM_DOPPLER: step <= GAIN_RE;
                        GAIN_RE:      step <= GAIN_IM;
                        default: begin
                            busy        <= 1'b0;
                            zoom        <= 1'b0;
                            capture_run <= 1'b0;
                            finish      <= 1'b1;
                            state       <= IDLE;
                        end
                    endcase
                end

                default: state <= IDLE;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Datapath
    // -------------------------------------------------------------------------

    // Each neighbour updates the operands in two cycles, the low 17 bits
    // and their carries as the word arrives and the high 17 bits in the
    // next cycle. A subtraction adds the inverted word with a carry in,
    // which enters each adder as a low bit of both operands.
    logic        high_update;
    logic [33:0] numerator_addend;
    logic [33:0] denominator_addend;
    logic [18:0] numerator_low;
    logic [18:0] denominator_low;
    logic [17:0] numerator_high;
    logic [17:0] denominator_high;
    logic [16:0] numerator_word;
    logic [16:0] denominator_word;
    logic        numerator_carry;
    logic        denominator_carry;

    assign numerator_addend   = neighbour ? {2'd0, seq_read_data} : ~{2'd0, seq_read_data};
    assign denominator_addend = ~{2'd0, seq_read_data};

    assign numerator_low    = {1'b0, numerator[16:0], 1'b1} + {1'b0, numerator_addend[16:0], ~neighbour};
    assign denominator_low  = {1'b0, denominator[16:0], 1'b1} + {1'b0, denominator_addend[16:0], 1'b1};
    assign numerator_high   = {numerator[33:17], 1'b1} + {numerator_word, numerator_carry};
    assign denominator_high = {denominator[33:17], 1'b1} + {denominator_word, denominator_carry};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_update <= 1'b0;
        end else begin
            high_update <= (state == NEIGHBOUR) & seq_read_done;
        end
    end

    always_ff @(posedge clk) begin
        if (state == INTERPOLATE) begin
            numerator   <= '0;
            denominator <= {1'b0, peak_value, 1'b0};
        end else if (state == NEIGHBOUR && seq_read_done) begin
            numerator[16:0]   <= numerator_low[17:1];
            denominator[16:0] <= denominator_low[17:1];
            numerator_carry   <= numerator_low[18];
            denominator_carry <= denominator_low[18];
            numerator_word    <= numerator_addend[33:17];
            denominator_word  <= denominator_addend[33:17];
        end else if (high_update) begin
            numerator[33:17]   <= numerator_high[17:1];
            denominator[33:17] <= denominator_high[17:1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_value <= '0;
        end else if (clear) begin
            step_value <= '0;
        end else if (state == INTERPOLATE) begin
            step_value <= '0;
        end else if (divide_done) begin
            step_value <= outcome;
        end
    end

    // -------------------------------------------------------------------------
    // Results and status
    // -------------------------------------------------------------------------

    // Results clear at a start command and fill in as the passes end
    logic low_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c8             <= '0;
            coarse_row     <= '0;
            coarse_delay   <= '0;
            zoom_row       <= '0;
            zoom_delay     <= '0;
            result_peak    <= '0;
            result_energy  <= '0;
            result_delay   <= '0;
            result_doppler <= '0;
            result_gain_re <= '0;
            result_gain_im <= '0;
            coarse_cycles  <= '0;
            low_full       <= 1'b0;
            flat_peak      <= 1'b0;
            edge_row       <= 1'b0;
            zero_energy    <= 1'b0;
        end else if (clear || begin_run) begin
            c8             <= '0;
            coarse_row     <= '0;
            coarse_delay   <= '0;
            zoom_row       <= '0;
            zoom_delay     <= '0;
            result_peak    <= '0;
            result_energy  <= '0;
            result_delay   <= '0;
            result_doppler <= '0;
            result_gain_re <= '0;
            result_gain_im <= '0;
            coarse_cycles  <= '0;
            low_full       <= 1'b0;
            flat_peak      <= 1'b0;
            edge_row       <= 1'b0;
            zero_energy    <= 1'b0;
        end else begin
            // The high half counts from a registered flag that marks an
            // all-ones low half
            if (coarse_timing) begin
                coarse_cycles[15:0] <= coarse_cycles[15:0] + 16'd1;
                low_full            <= (coarse_cycles[15:0] == 16'hFFFE);
                if (low_full) begin
                    coarse_cycles[31:16] <= coarse_cycles[31:16] + 16'd1;
                end
            end

            if (segment_done && last_segment) begin
                if (zoom) begin
                    zoom_row      <= peak_row;
                    zoom_delay    <= peak_delay;
                    result_peak   <= peak_value;
                    result_energy <= ref_energy;
                end else begin
                    coarse_row    <= peak_row;
                    coarse_delay  <= peak_delay;
                end
            end

            if (state == INTERPOLATE && doppler_step && (centre_row == 3'd0 || centre_row == 3'd7)) begin
                edge_row <= 1'b1;
            end

            if (divide_done && zero_divisor) begin
                if (gain_step) begin
                    zero_energy <= 1'b1;
                end else begin
                    flat_peak <= 1'b1;
                end
            end

            if (state == APPLY) begin
                case (step)
                    COARSE_DOPPLER: c8             <= coarse_eighths + rounded[11:0];
                    ZOOM_DELAY:     result_delay   <= {zoom_delay, 8'd0} + step_value;
                    ZOOM_DOPPLER:   result_doppler <= {offset[7:0], 8'd0} + step_value;
                    GAIN_RE:        result_gain_re <= step_value;
                    default:        result_gain_im <= step_value;
                endcase
            end
        end
    end

endmodule
