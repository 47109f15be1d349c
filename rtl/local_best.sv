// Lowest-cost candidate of a block, lower slot on equal cost
module local_best
    import candidate_scorer_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 start,
    input  logic [1:0]           start_slot,
    input  logic [5:0]           start_dx,
    input  logic [4:0]           start_dy,
    input  logic [3:0]           start_index,

    input  logic                 result_valid,
    input  logic [COST_BITS-1:0] result_cost,
    input  logic [7:0]           result_gain,
    input  logic [8:0]           result_offset,

    output logic                 best_valid,
    output logic [COST_BITS-1:0] best_cost,
    output logic [5:0]           best_dx,
    output logic [4:0]           best_dy,
    output logic [7:0]           best_gain,
    output logic [8:0]           best_offset,
    output logic [3:0]           best_index
);

    typedef struct packed {
        logic [COST_BITS-1:0] cost;
        logic [5:0]           dx;
        logic [4:0]           dy;
        logic [7:0]           gain;
        logic [8:0]           offset;
        logic [3:0]           index;
    } score_t;

    // Candidate fields held from the sums until its cost is ready
    logic [1:0] held_slot;
    logic [5:0] held_dx;
    logic [4:0] held_dy;
    logic [3:0] held_index;

    always_ff @(posedge clk) begin
        if (start) begin
            held_slot <= start_slot;
            held_dx <= start_dx;
            held_dy <= start_dy;
            held_index <= start_index;
        end
    end

    // Running best over the block's slots
    score_t candidate;
    score_t leader;
    score_t winner;
    logic   replace;

    assign candidate = '{cost: result_cost, dx: held_dx, dy: held_dy, gain: result_gain, offset: result_offset, index: held_index};
    assign replace = (held_slot == 2'd0) || (result_cost < leader.cost);
    assign winner = replace ? candidate : leader;

    always_ff @(posedge clk) begin
        if (result_valid) begin
            leader <= winner;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            best_cost <= '0;
            best_dx <= '0;
            best_dy <= '0;
            best_gain <= '0;
            best_offset <= '0;
            best_index <= '0;
        end else begin
            best_valid <= result_valid && (held_slot == 2'(SLOTS - 1));
            if (result_valid && (held_slot == 2'(SLOTS - 1))) begin
                best_cost <= winner.cost;
                best_dx <= winner.dx;
                best_dy <= winner.dy;
                best_gain <= winner.gain;
                best_offset <= winner.offset;
                best_index <= winner.index;
            end
        end
    end

endmodule
