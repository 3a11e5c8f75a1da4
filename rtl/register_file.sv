// =============================================================================
// register_file.sv
// Host registers, posted grid reads, interrupt and done
// =============================================================================

module register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        read_request,
    input  logic [6:0]  read_address,
    output logic        read_acknowledge,
    output logic [31:0] read_word,
    input  logic        write_request,
    input  logic [6:0]  write_address,
    input  logic [15:0] write_data,
    output logic        start,
    output logic        soft_reset,
    output logic [7:0]  cfg_coarse_segments,
    output logic [7:0]  cfg_zoom_segments,
    output logic [7:0]  cfg_doppler_base,
    output logic [3:0]  cfg_product_shift,
    input  logic        busy,
    input  logic        zoom,
    input  logic        finish,
    input  logic        saturated,
    input  logic        flat_peak,
    input  logic        edge_row,
    input  logic        zero_energy,
    input  logic        overrun,
    input  logic        capture_free,
    input  logic [15:0] result_delay,
    input  logic [15:0] result_doppler,
    input  logic [15:0] result_gain_re,
    input  logic [15:0] result_gain_im,
    input  logic [31:0] result_peak,
    input  logic [2:0]  coarse_row,
    input  logic [7:0]  coarse_delay,
    input  logic [2:0]  zoom_row,
    input  logic [7:0]  zoom_delay,
    input  logic [31:0] result_energy,
    input  logic [31:0] coarse_cycles,
    input  logic [15:0] dropped_pairs,
    input  logic [15:0] broken_bursts,
    output logic        host_read_request,
    output logic [2:0]  host_read_row,
    output logic [7:0]  host_read_delay,
    input  logic        host_read_done,
    input  logic [31:0] host_read_data,
    output logic        irq,
    output logic        done
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [6:0]  ADDRESS_ID             = 7'h00;
    localparam logic [6:0]  ADDRESS_CONTROL        = 7'h01;
    localparam logic [6:0]  ADDRESS_STATUS         = 7'h02;
    localparam logic [6:0]  ADDRESS_SEGMENTS       = 7'h03;
    localparam logic [6:0]  ADDRESS_DOPPLER_BASE   = 7'h04;
    localparam logic [6:0]  ADDRESS_PRODUCT_SHIFT  = 7'h05;
    localparam logic [6:0]  ADDRESS_RESULT_DELAY   = 7'h08;
    localparam logic [6:0]  ADDRESS_RESULT_DOPPLER = 7'h09;
    localparam logic [6:0]  ADDRESS_RESULT_GAIN    = 7'h0A;
    localparam logic [6:0]  ADDRESS_RESULT_PEAK    = 7'h0B;
    localparam logic [6:0]  ADDRESS_RESULT_CELLS   = 7'h0C;
    localparam logic [6:0]  ADDRESS_RESULT_ENERGY  = 7'h0D;
    localparam logic [6:0]  ADDRESS_COARSE_CYCLES  = 7'h0E;
    localparam logic [6:0]  ADDRESS_DROP_COUNTS    = 7'h0F;
    localparam logic [6:0]  ADDRESS_GRID_WINDOW    = 7'h10;
    localparam logic [6:0]  ADDRESS_GRID_DATA      = 7'h11;
    localparam logic [31:0] CHIP_ID                = 32'h5441_4351;

    logic        read_sync;
    logic        read_seen;
    logic        read_answer;
    logic [6:0]  read_address_held;
    logic [31:0] read_value;
    logic        write_sync;
    logic        write_seen;
    logic        write_strobe;
    logic [6:0]  write_address_held;
    logic [15:0] write_data_held;
    logic        control_write;
    logic        window_write;
    logic        start_accepted;
    logic        irq_enable;
    logic        done_flag;
    logic        busy_held;
    logic        window_valid;
    logic        window_pending;
    logic        window_queued;
    logic [31:0] grid_data;
    logic [8:0]  status;

    // ------------------------------------------------------------------------
    // Crossings from the SPI domain
    // ------------------------------------------------------------------------

    sync_cell read_sync_cell (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_request),
        .q     (read_sync)
    );

    sync_cell write_sync_cell (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_request),
        .q     (write_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_seen          <= 1'b0;
            read_answer        <= 1'b0;
            read_address_held  <= 7'd0;
            write_seen         <= 1'b0;
            write_strobe       <= 1'b0;
            write_address_held <= 7'd0;
            write_data_held    <= 16'd0;
        end else begin
            read_seen    <= read_sync;
            read_answer  <= read_sync ^ read_seen;
            write_seen   <= write_sync;
            write_strobe <= write_sync ^ write_seen;

            if (read_sync ^ read_seen) begin
                read_address_held <= read_address;
            end
            if (write_sync ^ write_seen) begin
                write_address_held <= write_address;
                write_data_held    <= write_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read answer
    // ------------------------------------------------------------------------

    // The sequencer drops busy as it pulses finish, and done_flag rises a
    // cycle later. BUSY holds through that cycle, so it falls in the cycle in
    // which DONE rises and no start is taken between them.
    assign busy_held = busy | finish;

    assign status = {capture_free, overrun, zero_energy, edge_row, flat_peak, saturated, zoom, done_flag, busy_held};

    always_comb begin
        case (read_address_held)
            ADDRESS_ID:             read_value = CHIP_ID;
            ADDRESS_CONTROL:        read_value = {29'd0, irq_enable, 2'b00};
            ADDRESS_STATUS:         read_value = {23'd0, status};
            ADDRESS_SEGMENTS:       read_value = {16'd0, cfg_zoom_segments, cfg_coarse_segments};
            ADDRESS_DOPPLER_BASE:   read_value = {24'd0, cfg_doppler_base};
            ADDRESS_PRODUCT_SHIFT:  read_value = {28'd0, cfg_product_shift};
            ADDRESS_RESULT_DELAY:   read_value = {16'd0, result_delay};
            ADDRESS_RESULT_DOPPLER: read_value = {16'd0, result_doppler};
            ADDRESS_RESULT_GAIN:    read_value = {result_gain_re, result_gain_im};
            ADDRESS_RESULT_PEAK:    read_value = result_peak;
            ADDRESS_RESULT_CELLS:   read_value = {5'd0, zoom_row, zoom_delay, 5'd0, coarse_row, coarse_delay};
            ADDRESS_RESULT_ENERGY:  read_value = result_energy;
            ADDRESS_COARSE_CYCLES:  read_value = coarse_cycles;
            ADDRESS_DROP_COUNTS:    read_value = {broken_bursts, dropped_pairs};
            ADDRESS_GRID_WINDOW:    read_value = {window_valid, 20'd0, host_read_row, host_read_delay};
            ADDRESS_GRID_DATA:      read_value = grid_data;
            default:                read_value = 32'd0;
        endcase
    end

    // The acknowledge toggles with the loaded word, and the SPI side takes
    // the word only after the acknowledge has passed its synchronizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word        <= 32'd0;
            read_acknowledge <= 1'b0;
        end else if (read_answer) begin
            read_word        <= read_value;
            read_acknowledge <= read_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration and control
    // ------------------------------------------------------------------------

    assign control_write  = write_strobe && write_address_held == ADDRESS_CONTROL;
    assign window_write   = write_strobe && write_address_held == ADDRESS_GRID_WINDOW;
    assign start_accepted = control_write && write_data_held[0] && !write_data_held[1] && !busy_held && !clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_coarse_segments <= 8'd0;
            cfg_zoom_segments   <= 8'd0;
            cfg_doppler_base    <= 8'd0;
            cfg_product_shift   <= 4'd0;
            irq_enable          <= 1'b0;
            host_read_row       <= 3'd0;
            host_read_delay     <= 8'd0;
        end else if (write_strobe) begin
            case (write_address_held)
                ADDRESS_CONTROL: begin
                    irq_enable <= write_data_held[2];
                end
                ADDRESS_SEGMENTS: begin
                    cfg_coarse_segments <= write_data_held[7:0];
                    cfg_zoom_segments   <= write_data_held[15:8];
                end
                ADDRESS_DOPPLER_BASE: begin
                    cfg_doppler_base <= write_data_held[7:0];
                end
                ADDRESS_PRODUCT_SHIFT: begin
                    cfg_product_shift <= write_data_held[3:0];
                end
                ADDRESS_GRID_WINDOW: begin
                    host_read_row   <= write_data_held[10:8];
                    host_read_delay <= write_data_held[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start      <= 1'b0;
            soft_reset <= 1'b0;
        end else begin
            start      <= start_accepted;
            soft_reset <= control_write && write_data_held[1];
        end
    end

    // ------------------------------------------------------------------------
    // Done flag and pins
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_flag <= 1'b0;
        end else if (finish) begin
            done_flag <= 1'b1;
        end else if (start_accepted || (control_write && write_data_held[3])) begin
            done_flag <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            irq  <= 1'b0;
        end else begin
            done <= done_flag;
            irq  <= done_flag & irq_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Posted grid read
    // ------------------------------------------------------------------------

    // Only one read is outstanding at detection. A window write during a
    // read queues the new address, and the old answer is thrown away.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid      <= 1'b0;
            window_pending    <= 1'b0;
            window_queued     <= 1'b0;
            host_read_request <= 1'b0;
            grid_data         <= 32'd0;
        end else if (clear) begin
            window_pending    <= 1'b0;
            window_queued     <= 1'b0;
            host_read_request <= 1'b0;
        end else begin
            host_read_request <= 1'b0;

            if (window_write) begin
                window_valid  <= 1'b0;
                window_queued <= 1'b1;
            end else if (window_queued && !window_pending) begin
                host_read_request <= 1'b1;
                window_pending    <= 1'b1;
                window_queued     <= 1'b0;
            end

            if (window_pending && host_read_done) begin
                window_pending <= 1'b0;
                if (!window_queued && !window_write) begin
                    grid_data    <= host_read_data;
                    window_valid <= 1'b1;
                end
            end
        end
    end

endmodule
