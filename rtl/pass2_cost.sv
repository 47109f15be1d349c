// Pass 2 of one candidate: mean-removed SAD and census from the reference buffer.
// It starts in the cycle that the pass 1 sums are ready, reads one buffer row a cycle,
// and has the weighted cost registered 13 cycles after the start.
module pass2_cost (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start,
    input  logic [7:0]           mean_reference,
    input  logic [7:0]           mean_current,
    input  logic [3:0]           sad_weight,
    input  logic [3:0]           census_weight,
    output logic [2:0]           read_row,
    input  logic [63:0]          read_reference,
    input  logic [63:0]          read_current,
    output logic                 cost_valid,
    output logic [18:0]          cost
);

    // Means and weights of the candidate
    logic signed [9:0] mean_difference;
    logic [7:0]        reference_threshold;
    logic [7:0]        current_threshold;
    logic [3:0]        sad_factor;
    logic [3:0]        census_factor;

    always_ff @(posedge clk) begin
        if (start) begin
            mean_difference <= $signed({2'b00, mean_current}) - $signed({2'b00, mean_reference});
            reference_threshold <= mean_reference;
            current_threshold <= mean_current;
            sad_factor <= sad_weight;
            census_factor <= census_weight;
        end
    end

    // Row counter
    logic reading;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_row <= 3'd0;
        end else if (start) begin
            reading <= 1'b1;
            read_row <= 3'd0;
        end else if (reading) begin
            reading <= (read_row != 3'd7);
            read_row <= read_row + 3'd1;
        end
    end

    // Row registers
    logic [63:0] reference_pixels;
    logic [63:0] current_pixels;
    logic        row_valid;
    logic        row_first;
    logic        row_last;

    always_ff @(posedge clk) begin
        reference_pixels <= read_reference;
        current_pixels <= read_current;
        row_first <= (read_row == 3'd0);
        row_last <= (read_row == 3'd7);
    end

    // Absolute differences and census bits
    logic [7:0][8:0] absolute;
    logic [7:0]      mismatch;
    logic            pixel_valid;
    logic            pixel_first;
    logic            pixel_last;
    logic [7:0][8:0] absolute_next;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 8; j++) begin
            absolute[j] <= absolute_next[j];
            mismatch[j] <= (current_pixels[8*j +: 8] > current_threshold) != (reference_pixels[8*j +: 8] > reference_threshold);
        end
        pixel_first <= row_first;
        pixel_last <= row_last;
    end

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            logic signed [9:0] difference;
            difference = $signed({2'b00, current_pixels[8*j +: 8]}) - $signed({2'b00, reference_pixels[8*j +: 8]}) - mean_difference;
            absolute_next[j] = difference[9] ? 9'(-difference) : difference[8:0];
        end
    end

    // Row sums
    logic [11:0] row_sad;
    logic [3:0]  row_census;
    logic        sum_valid;
    logic        sum_first;
    logic        sum_last;

    always_ff @(posedge clk) begin
        row_sad <= 12'(absolute[0]) + 12'(absolute[1]) + 12'(absolute[2]) + 12'(absolute[3])
                 + 12'(absolute[4]) + 12'(absolute[5]) + 12'(absolute[6]) + 12'(absolute[7]);
        row_census <= 4'(mismatch[0]) + 4'(mismatch[1]) + 4'(mismatch[2]) + 4'(mismatch[3])
                    + 4'(mismatch[4]) + 4'(mismatch[5]) + 4'(mismatch[6]) + 4'(mismatch[7]);
        sum_first <= pixel_first;
        sum_last <= pixel_last;
    end

    // Accumulators
    logic [14:0] sad;
    logic [6:0]  census;
    logic        total_valid;

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            sad <= (sum_first ? 15'd0 : sad) + 15'(row_sad);
            census <= (sum_first ? 7'd0 : census) + 7'(row_census);
        end
    end

    // Weighted cost
    always_ff @(posedge clk) begin
        if (total_valid) begin
            cost <= 19'(sad_factor) * 19'(sad) + 19'(census_factor) * 19'(census);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            pixel_valid <= 1'b0;
            sum_valid <= 1'b0;
            total_valid <= 1'b0;
            cost_valid <= 1'b0;
        end else begin
            row_valid <= reading;
            pixel_valid <= row_valid;
            sum_valid <= pixel_valid;
            total_valid <= sum_valid && sum_last;
            cost_valid <= total_valid;
        end
    end

endmodule
