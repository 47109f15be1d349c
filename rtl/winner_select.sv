// Picks the block's winner from the four partition results: lowest cost, and the lowest
// candidate index among equal costs. The winner is registered once, then written to the
// current field row at its column, pushed to the vector output and kept in a short history
// that serves the generator as predictor 1 of the block two to the right.
module winner_select
    import candidate_scorer_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      frame_start,
    input  logic [7:0]                frame_width,
    input  logic [7:0]                frame_height,

    input  logic                      score_valid,
    input  logic [3:0][COST_BITS-1:0] score_cost,
    input  logic [3:0][5:0]           score_dx,
    input  logic [3:0][4:0]           score_dy,
    input  logic [3:0][7:0]           score_gain,
    input  logic [3:0][8:0]           score_offset,
    input  logic [3:0][3:0]           score_index,

    output logic                      winner_valid,
    output logic [31:0]               winner_word,
    output logic [7:0]                winner_x,
    output logic                      winner_first,
    output logic                      winner_last,

    output logic [7:0]                finished_x,
    output logic [7:0]                finished_rows,
    output logic [3:0][10:0]          recent_vectors
);

    // Pairwise compare on cost, then index
    function automatic logic prefer_second(input logic [COST_BITS-1:0] first_cost,
                                           input logic [3:0] first_index,
                                           input logic [COST_BITS-1:0] second_cost,
                                           input logic [3:0] second_index);
        return {second_cost, second_index} < {first_cost, first_index};
    endfunction

    logic       pick_low;
    logic       pick_high;
    logic [1:0] low_choice;
    logic [1:0] high_choice;
    logic       pick_final;
    logic [1:0] choice;

    assign pick_low = prefer_second(score_cost[0], score_index[0], score_cost[1], score_index[1]);
    assign pick_high = prefer_second(score_cost[2], score_index[2], score_cost[3], score_index[3]);
    assign low_choice = pick_low ? 2'd1 : 2'd0;
    assign high_choice = pick_high ? 2'd3 : 2'd2;
    assign pick_final = prefer_second(score_cost[low_choice], score_index[low_choice],
                                      score_cost[high_choice], score_index[high_choice]);
    assign choice = pick_final ? high_choice : low_choice;

    // Winner register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            winner_valid <= 1'b0;
            winner_word <= 32'd0;
        end else begin
            winner_valid <= score_valid;
            if (score_valid) begin
                winner_word <= {score_index[choice], score_offset[choice], score_gain[choice],
                                score_dy[choice], score_dx[choice]};
            end
        end
    end

    // Block position of the registered winner
    logic last_column;
    logic last_row;

    assign last_column = (finished_x == frame_width - 8'd1);
    assign last_row = (finished_rows == frame_height - 8'd1);
    assign winner_x = finished_x;
    assign winner_first = (finished_x == 8'd0) && (finished_rows == 8'd0);
    assign winner_last = last_column && last_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished_x <= 8'd0;
            finished_rows <= 8'd0;
        end else if (frame_start) begin
            finished_x <= 8'd0;
            finished_rows <= 8'd0;
        end else if (winner_valid) begin
            if (last_column) begin
                finished_x <= 8'd0;
                finished_rows <= finished_rows + 8'd1;
            end else begin
                finished_x <= finished_x + 8'd1;
            end
        end
    end

    // Recent winners by column modulo 4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent_vectors <= '0;
        end else if (winner_valid) begin
            recent_vectors[finished_x[1:0]] <= winner_word[10:0];
        end
    end

endmodule
