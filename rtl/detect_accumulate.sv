// =============================================================================
// detect_accumulate.sv
// Power detection, grid accumulation, running peak, grid reads
// =============================================================================

module detect_accumulate (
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
    output logic [31:0]      peak_value,
    output logic [2:0]       peak_row,
    output logic [7:0]       peak_delay,
    output logic [15:0]      peak_re,
    output logic [15:0]      peak_im,
    output logic             saturated,
    output logic             detect_idle,
    input  logic             seq_read_request,
    input  logic [2:0]       seq_read_row,
    input  logic [7:0]       seq_read_delay,
    output logic             seq_read_done,
    output logic [31:0]      seq_read_data,
    input  logic             host_read_request,
    input  logic [2:0]       host_read_row,
    input  logic [7:0]       host_read_delay,
    output logic             host_read_done,
    output logic [31:0]      host_read_data
);

    // Lane L carries delays with d mod 4 of 2L or 2L+1, so it only ever
    // updates grid banks 2L and 2L+1. Bank index is {lane, delay bit 0}.

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    logic       detect_clk;
    logic [1:0] input_valid;
    logic [1:0] product_valid;
    logic [1:0] square_valid;
    logic [1:0] power_valid;
    logic [1:0] write_valid;
    logic [1:0] semi_valid;
    logic       winner_valid;

    assign detect_idle = ~(|result_valid | |input_valid | |product_valid | |square_valid
                           | |power_valid | |write_valid | |semi_valid | winner_valid);

    clock_gate detect_gate (
        .clk         (clk),
        .enable      (~detect_idle | clear),
        .test_enable (test_enable),
        .gated_clk   (detect_clk)
    );

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    logic [1:0][31:0] input_low;
    logic [1:0][31:0] input_high;
    logic [1:0][6:0]  input_delay;
    logic [2:0]       input_row;
    logic             input_first;
    logic             input_final;

    always_ff @(posedge detect_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= '0;
        end else if (clear) begin
            input_valid <= '0;
        end else begin
            input_valid <= result_valid;
        end
    end

    always_ff @(posedge detect_clk) begin
        input_low   <= result_low;
        input_high  <= result_high;
        input_delay <= result_delay;
        input_row   <= result_row;
        input_first <= result_first;
        input_final <= result_final;
    end

    // -------------------------------------------------------------------------
    // Power pipeline
    // -------------------------------------------------------------------------

    // Squares of low re, low im, high re, high im for each lane
    logic [1:0][3:0][30:0] square;

    for (genvar lane = 0; lane < 2; lane++) begin : lane_squares
        squarer low_re_square (
            .clk     (detect_clk),
            .operand (input_low[lane][31:16]),
            .square  (square[lane][0])
        );

        squarer low_im_square (
            .clk     (detect_clk),
            .operand (input_low[lane][15:0]),
            .square  (square[lane][1])
        );

        squarer high_re_square (
            .clk     (detect_clk),
            .operand (input_high[lane][31:16]),
            .square  (square[lane][2])
        );

        squarer high_im_square (
            .clk     (detect_clk),
            .operand (input_high[lane][15:0]),
            .square  (square[lane][3])
        );
    end

    // Tags and complex outputs follow the two squarer stages
    logic [1:0][6:0]  product_delay;
    logic [2:0]       product_row;
    logic             product_first;
    logic             product_final;
    logic [1:0][31:0] product_low;
    logic [1:0][31:0] product_high;

    logic [1:0][6:0]  square_delay;
    logic [2:0]       square_row;
    logic             square_first;
    logic             square_final;
    logic [1:0][31:0] square_low;
    logic [1:0][31:0] square_high;

    always_ff @(posedge detect_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= '0;
            square_valid  <= '0;
        end else if (clear) begin
            product_valid <= '0;
            square_valid  <= '0;
        end else begin
            product_valid <= input_valid;
            square_valid  <= product_valid;
        end
    end

    always_ff @(posedge detect_clk) begin
        product_delay <= input_delay;
        product_row   <= input_row;
        product_first <= input_first;
        product_final <= input_final;
        product_low   <= input_low;
        product_high  <= input_high;

        square_delay <= product_delay;
        square_row   <= product_row;
        square_first <= product_first;
        square_final <= product_final;
        square_low   <= product_low;
        square_high  <= product_high;
    end

    // Power of each output, complete before the grid add so that the
    // read-modify-write cycle holds a single 32-bit add
    logic [1:0][31:0] low_sum;
    logic [1:0][31:0] high_sum;
    logic [1:0][1:0][23:0] power;
    logic [1:0][6:0]  power_delay;
    logic [2:0]       power_row;
    logic             power_final;
    logic [1:0][31:0] power_low;
    logic [1:0][31:0] power_high;

    for (genvar lane = 0; lane < 2; lane++) begin : lane_powers
        assign low_sum[lane]  = {1'b0, square[lane][0]} + {1'b0, square[lane][1]};
        assign high_sum[lane] = {1'b0, square[lane][2]} + {1'b0, square[lane][3]};
    end

    always_ff @(posedge detect_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= '0;
        end else if (clear) begin
            power_valid <= '0;
        end else begin
            power_valid <= square_valid;
        end
    end

    always_ff @(posedge detect_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            power[lane][0] <= low_sum[lane][31:8];
            power[lane][1] <= high_sum[lane][31:8];
        end
        power_delay <= square_delay;
        power_row   <= square_row;
        power_final <= square_final;
        power_low   <= square_low;
        power_high  <= square_high;
    end

    // -------------------------------------------------------------------------
    // Grid banks
    // -------------------------------------------------------------------------

    logic [3:0]       bank_enable;
    logic [3:0]       bank_write;
    logic [3:0][7:0]  bank_address;
    logic [3:0][63:0] bank_read_data;
    logic [3:0][63:0] write_word;

    sram_sp_256x64 grid_bank0 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (write_word[0]),
        .read_data  (bank_read_data[0])
    );

    sram_sp_256x64 grid_bank1 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (write_word[1]),
        .read_data  (bank_read_data[1])
    );

    sram_sp_256x64 grid_bank2 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (write_word[2]),
        .read_data  (bank_read_data[2])
    );

    sram_sp_256x64 grid_bank3 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (write_word[3]),
        .read_data  (bank_read_data[3])
    );

    // -------------------------------------------------------------------------
    // Saturating update
    // -------------------------------------------------------------------------

    // Every bank adds the power of its lane to its own read data into its
    // own write register, so the add carries no bank select and the bank's
    // data pins are driven from beside its pin face. The first segment of a
    // pass writes the power alone.
    logic take_first;

    always_ff @(posedge detect_clk) begin
        take_first <= square_first;
    end

    // Carry select over 4-bit blocks, with the block carries from a prefix
    // over the eight blocks. Each block's carry out for a carry in of 0 and
    // of 1 is kept as a net, because synthesis otherwise maps the whole add
    // to a ripple carry of about 30 gates, which misses 6.90 ns once placed.
    function automatic logic [7:0] block_carries(input logic [7:0] block_generate, input logic [7:0] block_propagate);
        logic [7:0] group_generate;
        logic [7:0] group_propagate;

        group_generate  = block_generate;
        group_propagate = block_propagate;
        for (int level = 0; level < 3; level++) begin
            for (int block = 0; block < 8; block++) begin
                if (block[level]) begin
                    group_generate[block]  = group_generate[block]
                                           | (group_propagate[block] & group_generate[((block >> level) << level) - 1]);
                    group_propagate[block] = group_propagate[block] & group_propagate[((block >> level) << level) - 1];
                end
            end
        end
        return group_generate;
    endfunction

    logic [3:0][1:0][7:0][4:0] block_plain;
    logic [3:0][1:0][7:0][4:0] block_carried;
    (* keep *) logic [3:0][1:0][7:0] block_generate;
    (* keep *) logic [3:0][1:0][7:0] block_propagate;
    logic [3:0][1:0][7:0]      block_carry;
    logic [3:0][1:0][32:0]     bank_sum;

    for (genvar bank = 0; bank < 4; bank++) begin : bank_adders
        for (genvar half = 0; half < 2; half++) begin : halves
            logic [31:0] old_cell;
            logic [31:0] addend;

            assign old_cell = bank_read_data[bank][32 * half +: 32];
            assign addend   = {8'd0, power[bank / 2][half]};

            for (genvar block = 0; block < 8; block++) begin : blocks
                assign block_plain[bank][half][block]   = {1'b0, old_cell[4 * block +: 4]} + {1'b0, addend[4 * block +: 4]};
                assign block_carried[bank][half][block] = {1'b0, old_cell[4 * block +: 4]} + {1'b0, addend[4 * block +: 4]} + 5'd1;
                assign block_generate[bank][half][block]  = block_plain[bank][half][block][4];
                assign block_propagate[bank][half][block] = block_carried[bank][half][block][4];
            end

            assign block_carry[bank][half] = block_carries(block_generate[bank][half], block_propagate[bank][half]);

            assign bank_sum[bank][half][3:0] = block_plain[bank][half][0][3:0];
            for (genvar block = 1; block < 8; block++) begin : selects
                assign bank_sum[bank][half][4 * block +: 4] = block_carry[bank][half][block - 1]
                                                            ? block_carried[bank][half][block][3:0]
                                                            : block_plain[bank][half][block][3:0];
            end
            assign bank_sum[bank][half][32] = block_carry[bank][half][7];
        end
    end

    // The carry out is registered and the clamp applied after the register,
    // on the way to the data pins, to keep its 32-bit fanout out of the add
    // cycle. The write register loads every cycle, since only the bank that
    // the delay parity selects is written or compared.
    logic [3:0][1:0][31:0] write_sum;
    logic [3:0][1:0]       write_carry;
    logic [1:0][6:0]       write_delay;
    logic [2:0]            write_row;
    logic                  write_final;
    logic [1:0][31:0]      write_low;
    logic [1:0][31:0]      write_high;

    always_ff @(posedge detect_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= '0;
        end else if (clear) begin
            write_valid <= '0;
        end else begin
            write_valid <= power_valid;
        end
    end

    always_ff @(posedge detect_clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int half = 0; half < 2; half++) begin
                write_sum[bank][half]   <= take_first ? {8'd0, power[bank / 2][half]} : bank_sum[bank][half][31:0];
                write_carry[bank][half] <= ~take_first & bank_sum[bank][half][32];
            end
        end
        write_delay <= power_delay;
        write_row   <= power_row;
        write_final <= power_final;
        write_low   <= power_low;
        write_high  <= power_high;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : bank_clamps
        assign write_word[bank] = {write_sum[bank][1] | {32{write_carry[bank][1]}},
                                   write_sum[bank][0] | {32{write_carry[bank][0]}}};
    end

    // Bank 2L holds the even delays of lane L and bank 2L+1 the odd ones
    logic [1:0] write_odd;
    logic [1:0] clamped;

    for (genvar lane = 0; lane < 2; lane++) begin : lane_clamps
        assign write_odd[lane] = write_delay[lane][0];
        assign clamped[lane]   = write_valid[lane] & (write_odd[lane] ? |write_carry[2 * lane + 1]
                                                                      : |write_carry[2 * lane]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else if (clear || status_clear) begin
            saturated <= 1'b0;
        end else if (|clamped) begin
            saturated <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Bank schedule
    // -------------------------------------------------------------------------

    // A word is read two cycles after it arrives, from the input register,
    // and written five cycles after it arrives. Words of one bank two cycles
    // apart therefore read on even cycles and write on odd ones, and free
    // cycles serve posted reads.
    logic [3:0] update_read;
    logic [3:0] update_write;
    logic [3:0] seq_issue;
    logic [3:0] host_issue;

    logic       seq_pending;
    logic [2:0] seq_row;
    logic [7:0] seq_delay;
    logic       host_pending;
    logic [2:0] host_row;
    logic [7:0] host_delay;

    for (genvar bank = 0; bank < 4; bank++) begin : bank_claims
        localparam int LANE = bank / 2;
        localparam logic PARITY = 1'(bank % 2);

        assign update_read[bank]  = input_valid[LANE] & ~input_first
                                  & (input_delay[LANE][0] == PARITY);
        assign update_write[bank] = power_valid[LANE] & (power_delay[LANE][0] == PARITY);

        assign seq_issue[bank]  = seq_pending & (seq_delay[1:0] == bank[1:0])
                                & ~update_read[bank] & ~update_write[bank];
        assign host_issue[bank] = host_pending & (host_delay[1:0] == bank[1:0])
                                & ~update_read[bank] & ~update_write[bank] & ~seq_issue[bank];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write  <= '0;
        end else if (clear) begin
            bank_enable <= '0;
            bank_write  <= '0;
        end else begin
            bank_enable <= update_read | update_write | seq_issue | host_issue;
            bank_write  <= update_write;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (update_write[bank]) begin
                bank_address[bank] <= {power_row, power_delay[bank / 2][6:2]};
            end else if (update_read[bank]) begin
                bank_address[bank] <= {input_row, input_delay[bank / 2][6:2]};
            end else if (seq_issue[bank]) begin
                bank_address[bank] <= {seq_row, seq_delay[6:2]};
            end else if (host_issue[bank]) begin
                bank_address[bank] <= {host_row, host_delay[6:2]};
            end
        end
    end

    // -------------------------------------------------------------------------
    // Posted reads
    // -------------------------------------------------------------------------

    // A read word is registered three cycles after the read issues and
    // answers in the fourth. A new host request or a clear drops the host
    // read in flight, so only the newest one answers.
    logic [3:0] seq_flight;
    logic [3:0] host_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_pending  <= 1'b0;
            host_pending <= 1'b0;
            seq_flight   <= '0;
            host_flight  <= '0;
        end else if (clear) begin
            seq_pending  <= 1'b0;
            host_pending <= 1'b0;
            seq_flight   <= '0;
            host_flight  <= '0;
        end else begin
            if (seq_read_request) begin
                seq_pending <= 1'b1;
                seq_flight  <= '0;
            end else begin
                if (|seq_issue) begin
                    seq_pending <= 1'b0;
                end
                seq_flight <= {seq_flight[2:0], |seq_issue};
            end

            if (host_read_request) begin
                host_pending <= 1'b1;
                host_flight  <= '0;
            end else begin
                if (|host_issue) begin
                    host_pending <= 1'b0;
                end
                host_flight <= {host_flight[2:0], |host_issue};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (seq_read_request) begin
            seq_row   <= seq_read_row;
            seq_delay <= seq_read_delay;
        end
        if (host_read_request) begin
            host_row   <= host_read_row;
            host_delay <= host_read_delay;
        end
    end

    logic [63:0] seq_word;
    logic [63:0] host_word;

    assign seq_word  = bank_read_data[seq_delay[1:0]];
    assign host_word = bank_read_data[host_delay[1:0]];

    always_ff @(posedge clk) begin
        if (seq_flight[2]) begin
            seq_read_data <= seq_delay[7] ? seq_word[63:32] : seq_word[31:0];
        end
        if (host_flight[2]) begin
            host_read_data <= host_delay[7] ? host_word[63:32] : host_word[31:0];
        end
    end

    assign seq_read_done  = seq_flight[3];
    assign host_read_done = host_flight[3] & ~host_read_request & ~clear;

    // -------------------------------------------------------------------------
    // Peak candidates
    // -------------------------------------------------------------------------

    // The key {value, ~index} orders cells by value, and equal values by
    // the lowest index 256 r + d. A grid word holds delay d in its low half
    // and d+128 in its high half, so the low half wins a tie. Each bank
    // compares the clamped halves of its own write register beside the
    // register, from the sums and carries, so that the compare neither
    // waits for the clamp nor shares a net with the data pins.
    logic [3:0] low_wins;

    for (genvar bank = 0; bank < 4; bank++) begin : bank_compares
        assign low_wins[bank] = write_carry[bank][0]
                              | (write_carry[bank][1] ? &write_sum[bank][0]
                                                      : write_sum[bank][0] >= write_sum[bank][1]);
    end

    // Two-level tournament, one level a cycle. The first level picks the
    // larger half of each lane's word, and the second the larger lane. A
    // valid candidate beats an invalid one, and keys of valid candidates
    // are never equal.
    logic [1:0][31:0] semi_value;
    logic [1:0][10:0] semi_index;
    logic [1:0][31:0] semi_output;
    logic [1:0]       first_wins;
    logic [1:0][63:0] lane_word;

    for (genvar lane = 0; lane < 2; lane++) begin : semifinals
        assign first_wins[lane] = write_odd[lane] ? low_wins[2 * lane + 1] : low_wins[2 * lane];
        assign lane_word[lane]  = write_odd[lane] ? write_word[2 * lane + 1] : write_word[2 * lane];
    end

    always_ff @(posedge detect_clk or negedge rst_n) begin
        if (!rst_n) begin
            semi_valid <= '0;
        end else if (clear) begin
            semi_valid <= '0;
        end else begin
            semi_valid <= write_valid & {2{write_final}};
        end
    end

    always_ff @(posedge detect_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            semi_value[lane]  <= first_wins[lane] ? lane_word[lane][31:0] : lane_word[lane][63:32];
            semi_index[lane]  <= {write_row, ~first_wins[lane], write_delay[lane]};
            semi_output[lane] <= first_wins[lane] ? write_low[lane] : write_high[lane];
        end
    end

    logic        final_first;
    logic [31:0] winner_value;
    logic [10:0] winner_index;
    logic [31:0] winner_output;

    assign final_first = ({semi_valid[0], semi_value[0], ~semi_index[0]}
                          >= {semi_valid[1], semi_value[1], ~semi_index[1]});

    always_ff @(posedge detect_clk or negedge rst_n) begin
        if (!rst_n) begin
            winner_valid <= 1'b0;
        end else if (clear) begin
            winner_valid <= 1'b0;
        end else begin
            winner_valid <= |semi_valid;
        end
    end

    always_ff @(posedge detect_clk) begin
        winner_value  <= final_first ? semi_value[0]  : semi_value[1];
        winner_index  <= final_first ? semi_index[0]  : semi_index[1];
        winner_output <= final_first ? semi_output[0] : semi_output[1];
    end

    // -------------------------------------------------------------------------
    // Running peak
    // -------------------------------------------------------------------------

    // Reset to cell 0 with value 0, and take a candidate of equal key, so
    // that cell 0 still brings its complex output when every cell is 0.
    logic take_winner;

    assign take_winner = winner_valid
                       & ({winner_value, ~winner_index} >= {peak_value, ~{peak_row, peak_delay}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_value <= '0;
            peak_row   <= '0;
            peak_delay <= '0;
            peak_re    <= '0;
            peak_im    <= '0;
        end else if (clear || peak_clear) begin
            peak_value <= '0;
            peak_row   <= '0;
            peak_delay <= '0;
            peak_re    <= '0;
            peak_im    <= '0;
        end else if (take_winner) begin
            peak_value <= winner_value;
            peak_row   <= winner_index[10:8];
            peak_delay <= winner_index[7:0];
            peak_re    <= winner_output[31:16];
            peak_im    <= winner_output[15:0];
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    for (genvar lane = 0; lane < 2; lane++) begin : lane_checks
        localparam logic LANE_BIT = 1'(lane % 2);

        always_ff @(posedge clk) begin
            if (rst_n && result_valid[lane]) begin
                lane_banks : assert (result_delay[lane][1] == LANE_BIT);
            end
        end
    end

    // Holds while each bank's words arrive two cycles apart within a row
    always_ff @(posedge clk) begin
        if (rst_n) begin
            bank_slots : assert ((update_read & update_write) == '0);
        end
    end

endmodule
