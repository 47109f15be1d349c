// Pass 1 sums of one candidate: sum r, sum r*r and sum c*r over the 64 pixels.
// The 16 multipliers have a stage of their own, the adder tree takes two more, and the
// accumulators restart on row 0. The sums hold from the cycle of sums_valid until the
// next candidate's row 0 reaches the accumulators, eight cycles later.
module pass1_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        row_valid,
    input  logic [1:0]  row_slot,
    input  logic [2:0]  row_index,
    input  logic [63:0] reference_row,
    input  logic [63:0] current_row,
    output logic        sums_valid,
    output logic [1:0]  sums_slot,
    output logic [13:0] sum_reference,
    output logic [21:0] sum_square,
    output logic [21:0] sum_cross,
    output logic [7:0]  mean_reference
);

    // Products
    logic [7:0][15:0] product_square;
    logic [7:0][15:0] product_cross;
    logic [10:0]      row_sum;
    logic             product_valid;
    logic [1:0]       product_slot;
    logic [2:0]       product_row;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 8; j++) begin
            product_square[j] <= reference_row[8*j +: 8] * reference_row[8*j +: 8];
            product_cross[j] <= current_row[8*j +: 8] * reference_row[8*j +: 8];
        end
    end

    logic [10:0] row_sum_next;

    always_comb begin
        row_sum_next = 11'd0;
        for (int j = 0; j < 8; j++) begin
            row_sum_next = row_sum_next + 11'(reference_row[8*j +: 8]);
        end
    end

    always_ff @(posedge clk) begin
        row_sum <= row_sum_next;
        product_slot <= row_slot;
        product_row <= row_index;
    end

    // Adder tree, halves of four
    logic [1:0][17:0] square_half;
    logic [1:0][17:0] cross_half;
    logic [10:0]      tree_row_sum;
    logic             tree_valid;
    logic [1:0]       tree_slot;
    logic [2:0]       tree_row;

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            square_half[h] <= 18'(product_square[4*h]) + 18'(product_square[4*h+1]) + 18'(product_square[4*h+2]) + 18'(product_square[4*h+3]);
            cross_half[h] <= 18'(product_cross[4*h]) + 18'(product_cross[4*h+1]) + 18'(product_cross[4*h+2]) + 18'(product_cross[4*h+3]);
        end
        tree_row_sum <= row_sum;
        tree_slot <= product_slot;
        tree_row <= product_row;
    end

    // Accumulators
    logic first_row;

    assign first_row = (tree_row == 3'd0);

    always_ff @(posedge clk) begin
        if (tree_valid) begin
            sum_reference <= (first_row ? 14'd0 : sum_reference) + 14'(tree_row_sum);
            sum_square <= (first_row ? 22'd0 : sum_square) + 22'(square_half[0]) + 22'(square_half[1]);
            sum_cross <= (first_row ? 22'd0 : sum_cross) + 22'(cross_half[0]) + 22'(cross_half[1]);
            sums_slot <= tree_slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            tree_valid <= 1'b0;
            sums_valid <= 1'b0;
        end else begin
            product_valid <= row_valid;
            tree_valid <= product_valid;
            sums_valid <= tree_valid && (tree_row == 3'd7);
        end
    end

    // Rounded mean of the reference pixels
    assign mean_reference = 8'((sum_reference + 14'd32) >> 6);

endmodule
