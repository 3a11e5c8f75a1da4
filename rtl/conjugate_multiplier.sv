// =============================================================================
// conjugate_multiplier.sv
// Three-stage product of data and conjugate coefficient
// =============================================================================

module conjugate_multiplier #(
    parameter int WIDTH = 16
) (
    input  logic                     clk,
    input  logic signed [WIDTH-1:0]  data_re,
    input  logic signed [WIDTH-1:0]  data_im,
    input  logic signed [15:0]       coefficient_re,
    input  logic signed [15:0]       coefficient_im,
    output logic signed [WIDTH+16:0] product_re,
    output logic signed [WIDTH+16:0] product_im
);

    // Nibble j of the product is data_re n + data_im m in the real part and
    // data_im n - data_re m in the imaginary part, where n and m are nibble j
    // of the two coefficients. Its eight partial product rows and a
    // correction row are reduced to a sum word and a carry word, which are
    // added in three short segments. Each segment carry is registered on its
    // own and added in the byte sum, so that no carry runs the whole word in
    // stage 1.
    localparam int SUM_WIDTH  = WIDTH + 5;
    localparam int LOW_SPLIT  = SUM_WIDTH / 3;
    localparam int HIGH_SPLIT = 2 * SUM_WIDTH / 3;

    typedef logic [SUM_WIDTH-1:0] word_t;

    // -------------------------------------------------------------------------
    // Stage 1: nibble sums
    // -------------------------------------------------------------------------

    logic [2*SUM_WIDTH-1:0] real_next  [4];
    logic [2*SUM_WIDTH-1:0] imag_next  [4];
    word_t                  real_sum   [4];
    word_t                  real_carry [4];
    word_t                  imag_sum   [4];
    word_t                  imag_carry [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            real_next[j] = nibble_sum(data_re, coefficient_re[4*j +: 4],
                                      data_im, coefficient_im[4*j +: 4], 1'b0, j == 3);
            imag_next[j] = nibble_sum(data_im, coefficient_re[4*j +: 4],
                                      data_re, coefficient_im[4*j +: 4], 1'b1, j == 3);
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            real_sum[j]   <= real_next[j][SUM_WIDTH-1:0];
            real_carry[j] <= real_next[j][2*SUM_WIDTH-1:SUM_WIDTH];
            imag_sum[j]   <= imag_next[j][SUM_WIDTH-1:0];
            imag_carry[j] <= imag_next[j][2*SUM_WIDTH-1:SUM_WIDTH];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: byte sums
    // -------------------------------------------------------------------------

    logic signed [WIDTH+9:0] high_re;
    logic signed [WIDTH+9:0] low_re;
    logic signed [WIDTH+9:0] high_im;
    logic signed [WIDTH+9:0] low_im;

    always_ff @(posedge clk) begin
        high_re <= byte_sum(real_sum[3], real_carry[3], real_sum[2], real_carry[2]);
        low_re  <= byte_sum(real_sum[1], real_carry[1], real_sum[0], real_carry[0]);
        high_im <= byte_sum(imag_sum[3], imag_carry[3], imag_sum[2], imag_carry[2]);
        low_im  <= byte_sum(imag_sum[1], imag_carry[1], imag_sum[0], imag_carry[0]);
    end

    // -------------------------------------------------------------------------
    // Stage 3: joined products
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        product_re <= (high_re <<< 8) + low_re;
        product_im <= (high_im <<< 8) + low_im;
    end

    // -------------------------------------------------------------------------
    // Arithmetic
    // -------------------------------------------------------------------------

    // x times bit b at weight 2^i. A negative row is the complement of x,
    // shifted, and lacks 2^i, which the correction row adds.
    function automatic word_t row(input logic signed [WIDTH-1:0] x, input logic b, input int i,
                                  input logic negative);
        word_t extended;
        extended = SUM_WIDTH'(x);
        if (!b) begin
            row = '0;
        end else if (negative) begin
            row = (~extended) << i;
        end else begin
            row = extended << i;
        end
    endfunction

    // Full adders across three words
    function automatic logic [2*SUM_WIDTH-1:0] compress(input word_t a, input word_t b, input word_t c);
        word_t sum;
        word_t carry;
        sum      = a ^ b ^ c;
        carry    = ((a & b) | (a & c) | (b & c)) << 1;
        compress = {carry, sum};
    endfunction

    // x n + y m, or x n - y m with subtract set. Only the top nibble is
    // signed, so there bit 3 weighs -8. Returns the segment carries, each on
    // the bit that it carries into, above the segment sums.
    function automatic logic [2*SUM_WIDTH-1:0] nibble_sum(
        input logic signed [WIDTH-1:0] x,
        input logic        [3:0]       n,
        input logic signed [WIDTH-1:0] y,
        input logic        [3:0]       m,
        input logic                    subtract,
        input logic                    top
    );
        word_t                           rows   [9];
        word_t                           level1 [6];
        word_t                           level2 [4];
        word_t                           level3 [2];
        word_t                           sum;
        word_t                           carry;
        logic                            x_negative;
        logic                            y_negative;
        logic [LOW_SPLIT:0]              low_total;
        logic [HIGH_SPLIT-LOW_SPLIT:0]   middle_total;
        logic [SUM_WIDTH-HIGH_SPLIT-1:0] high_total;

        // Partial product rows
        rows[8] = '0;
        for (int i = 0; i < 4; i++) begin
            x_negative  = top && i == 3;
            y_negative  = subtract ^ (top && i == 3);
            rows[i]     = row(x, n[i], i, x_negative);
            rows[4 + i] = row(y, m[i], i, y_negative);
            rows[8]     = rows[8] + (word_t'(x_negative && n[i]) << i) + (word_t'(y_negative && m[i]) << i);
        end

        // Nine rows to two words
        {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
        {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
        {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
        {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
        {carry, sum}           = compress(level3[0], level3[1], level2[3]);

        // Segment adds
        low_total    = sum[LOW_SPLIT-1:0] + carry[LOW_SPLIT-1:0];
        middle_total = sum[HIGH_SPLIT-1:LOW_SPLIT] + carry[HIGH_SPLIT-1:LOW_SPLIT];
        high_total   = sum[SUM_WIDTH-1:HIGH_SPLIT] + carry[SUM_WIDTH-1:HIGH_SPLIT];

        nibble_sum = {(word_t'(middle_total[HIGH_SPLIT-LOW_SPLIT]) << HIGH_SPLIT)
                          | (word_t'(low_total[LOW_SPLIT]) << LOW_SPLIT),
                      high_total, middle_total[HIGH_SPLIT-LOW_SPLIT-1:0], low_total[LOW_SPLIT-1:0]};
    endfunction

    // 16 upper + lower. The segment sums of a nibble, read as signed, are its
    // value less its carries. At WIDTH = 16 a nibble sum is at most 983,040
    // from zero and its carries add at most 16,512, so that difference stays
    // inside the signed word. The carries of the two nibbles lie on different
    // bits and are joined into one word.
    function automatic logic signed [WIDTH+9:0] byte_sum(input word_t upper_sum, input word_t upper_carry,
                                                         input word_t lower_sum, input word_t lower_carry);
        logic signed [WIDTH+9:0] carries;
        carries  = ((WIDTH+10)'(upper_carry) << 4) | (WIDTH+10)'(lower_carry);
        byte_sum = ((WIDTH+10)'(signed'(upper_sum)) <<< 4) + (WIDTH+10)'(signed'(lower_sum)) + carries;
    endfunction

endmodule
