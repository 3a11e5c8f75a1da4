// =============================================================================
// detect_equivalence.sv
// Detection against its previous revision, for SymbiYosys
// =============================================================================

module detect_equivalence (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             test_mode,
    input  logic             test_enable,
    input  logic [1:0]       result_valid,
    input  logic [1:0][6:0]  result_delay,
    input  logic [1:0][31:0] result_low,
    input  logic [1:0][31:0] result_high,
    input  logic [2:0]       result_row,
    input  logic             result_first,
    input  logic             result_final,
    input  logic             peak_clear,
    input  logic             status_clear,
    input  logic             seq_read_request,
    input  logic [2:0]       seq_read_row,
    input  logic [7:0]       seq_read_delay,
    input  logic             host_read_request,
    input  logic [2:0]       host_read_row,
    input  logic [7:0]       host_read_delay
);

    // -------------------------------------------------------------------------
    // Both revisions on the same inputs
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic [31:0] peak_value;
        logic [2:0]  peak_row;
        logic [7:0]  peak_delay;
        logic [15:0] peak_re;
        logic [15:0] peak_im;
        logic        saturated;
        logic        detect_idle;
        logic        seq_read_done;
        logic [31:0] seq_read_data;
        logic        host_read_done;
        logic [31:0] host_read_data;
    } outputs_t;

    outputs_t revised;
    outputs_t previous;

    detect_accumulate implementation (
        .clk               (clk),
        .rst_n             (rst_n),
        .clear             (clear),
        .test_mode         (test_mode),
        .test_enable       (test_enable),
        .result_valid      (result_valid),
        .result_delay      (result_delay),
        .result_low        (result_low),
        .result_high       (result_high),
        .result_row        (result_row),
        .result_first      (result_first),
        .result_final      (result_final),
        .peak_clear        (peak_clear),
        .status_clear      (status_clear),
        .peak_value        (revised.peak_value),
        .peak_row          (revised.peak_row),
        .peak_delay        (revised.peak_delay),
        .peak_re           (revised.peak_re),
        .peak_im           (revised.peak_im),
        .saturated         (revised.saturated),
        .detect_idle       (revised.detect_idle),
        .seq_read_request  (seq_read_request),
        .seq_read_row      (seq_read_row),
        .seq_read_delay    (seq_read_delay),
        .seq_read_done     (revised.seq_read_done),
        .seq_read_data     (revised.seq_read_data),
        .host_read_request (host_read_request),
        .host_read_row     (host_read_row),
        .host_read_delay   (host_read_delay),
        .host_read_done    (revised.host_read_done),
        .host_read_data    (revised.host_read_data)
    );

    detect_accumulate_reference reference (
        .clk               (clk),
        .rst_n             (rst_n),
        .clear             (clear),
        .test_mode         (test_mode),
        .test_enable       (test_enable),
        .result_valid      (result_valid),
        .result_delay      (result_delay),
        .result_low        (result_low),
        .result_high       (result_high),
        .result_row        (result_row),
        .result_first      (result_first),
        .result_final      (result_final),
        .peak_clear        (peak_clear),
        .status_clear      (status_clear),
        .peak_value        (previous.peak_value),
        .peak_row          (previous.peak_row),
        .peak_delay        (previous.peak_delay),
        .peak_re           (previous.peak_re),
        .peak_im           (previous.peak_im),
        .saturated         (previous.saturated),
        .detect_idle       (previous.detect_idle),
        .seq_read_request  (seq_read_request),
        .seq_read_row      (seq_read_row),
        .seq_read_delay    (seq_read_delay),
        .seq_read_done     (previous.seq_read_done),
        .seq_read_data     (previous.seq_read_data),
        .host_read_request (host_read_request),
        .host_read_row     (host_read_row),
        .host_read_delay   (host_read_delay),
        .host_read_done    (previous.host_read_done),
        .host_read_data    (previous.host_read_data)
    );

    // -------------------------------------------------------------------------
    // Grid banks
    // -------------------------------------------------------------------------

    // The macros' outputs are free, and the same word in both revisions,
    // which holds while both drive the macros alike
    typedef struct packed {
        logic        enable;
        logic        write;
        logic [7:0]  address;
        logic [63:0] data_in;
        logic [63:0] data_out;
    } pins_t;

    pins_t [3:0] revised_pins;
    pins_t [3:0] previous_pins;

    assign revised_pins[0]  = {implementation.grid_bank0.macro.A_MEN, implementation.grid_bank0.macro.A_WEN,
                               implementation.grid_bank0.macro.A_ADDR, implementation.grid_bank0.macro.A_DIN,
                               implementation.grid_bank0.macro.A_DOUT};
    assign revised_pins[1]  = {implementation.grid_bank1.macro.A_MEN, implementation.grid_bank1.macro.A_WEN,
                               implementation.grid_bank1.macro.A_ADDR, implementation.grid_bank1.macro.A_DIN,
                               implementation.grid_bank1.macro.A_DOUT};
    assign revised_pins[2]  = {implementation.grid_bank2.macro.A_MEN, implementation.grid_bank2.macro.A_WEN,
                               implementation.grid_bank2.macro.A_ADDR, implementation.grid_bank2.macro.A_DIN,
                               implementation.grid_bank2.macro.A_DOUT};
    assign revised_pins[3]  = {implementation.grid_bank3.macro.A_MEN, implementation.grid_bank3.macro.A_WEN,
                               implementation.grid_bank3.macro.A_ADDR, implementation.grid_bank3.macro.A_DIN,
                               implementation.grid_bank3.macro.A_DOUT};
    assign previous_pins[0] = {reference.grid_bank0.macro.A_MEN, reference.grid_bank0.macro.A_WEN,
                               reference.grid_bank0.macro.A_ADDR, reference.grid_bank0.macro.A_DIN,
                               reference.grid_bank0.macro.A_DOUT};
    assign previous_pins[1] = {reference.grid_bank1.macro.A_MEN, reference.grid_bank1.macro.A_WEN,
                               reference.grid_bank1.macro.A_ADDR, reference.grid_bank1.macro.A_DIN,
                               reference.grid_bank1.macro.A_DOUT};
    assign previous_pins[2] = {reference.grid_bank2.macro.A_MEN, reference.grid_bank2.macro.A_WEN,
                               reference.grid_bank2.macro.A_ADDR, reference.grid_bank2.macro.A_DIN,
                               reference.grid_bank2.macro.A_DOUT};
    assign previous_pins[3] = {reference.grid_bank3.macro.A_MEN, reference.grid_bank3.macro.A_WEN,
                               reference.grid_bank3.macro.A_ADDR, reference.grid_bank3.macro.A_DIN,
                               reference.grid_bank3.macro.A_DOUT};

    // -------------------------------------------------------------------------
    // Squares
    // -------------------------------------------------------------------------

    logic [1:0][3:0][30:0] revised_squares;
    logic [1:0][3:0][30:0] previous_squares;

    for (genvar lane = 0; lane < 2; lane++) begin : lane_squares
        assign revised_squares[lane]  = {implementation.lane_squares[lane].high_im_square.square,
                                         implementation.lane_squares[lane].high_re_square.square,
                                         implementation.lane_squares[lane].low_im_square.square,
                                         implementation.lane_squares[lane].low_re_square.square};
        assign previous_squares[lane] = {reference.lane_squares[lane].high_im_square.square,
                                         reference.lane_squares[lane].high_re_square.square,
                                         reference.lane_squares[lane].low_im_square.square,
                                         reference.lane_squares[lane].low_re_square.square};
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // rst_n is held low in the first cycle, and every check starts once it
    // has risen
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    always_comb begin
        if (!checking) begin
            assume (!rst_n);
        end
        assume (revised_squares == previous_squares);

        if (checking && rst_n) begin
            same_outputs : assert (revised == previous);
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : bank_checks
        always_comb begin
            assume (revised_pins[bank].data_out == previous_pins[bank].data_out);

            if (checking && rst_n) begin
                same_enable : assert (revised_pins[bank].enable == previous_pins[bank].enable);
                if (previous_pins[bank].enable) begin
                    same_access  : assert (revised_pins[bank].write == previous_pins[bank].write);
                    same_address : assert (revised_pins[bank].address == previous_pins[bank].address);
                end
                if (previous_pins[bank].enable && previous_pins[bank].write) begin
                    same_word : assert (revised_pins[bank].data_in == previous_pins[bank].data_in);
                end
            end
        end
    end

endmodule
