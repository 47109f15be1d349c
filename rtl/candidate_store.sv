// Candidate registers: the next block's candidates, and the running block's copy.
// Candidates of the next block arrive while the current block still reads its own,
// so the block start copies them over together with the block column and weights.
// In the block start cycle itself the slot 0 read takes the incoming values directly.
module candidate_store
    import candidate_scorer_pkg::*;
(
    input  logic       clk,
    input  logic       scan_en,
    input  logic       block_start,
    input  logic [3:0] block_x,
    input  logic [3:0] sad_weight,
    input  logic [3:0] census_weight,

    input  logic       candidate_valid,
    input  logic [1:0] candidate_slot,
    input  logic [5:0] candidate_dx,
    input  logic [4:0] candidate_dy,
    input  logic [3:0] candidate_index,

    input  logic [1:0] read_slot,
    output logic [3:0] read_block_x,
    output logic [5:0] read_dx,
    output logic [4:0] read_dy,

    input  logic [1:0] result_slot,
    output logic [5:0] result_dx,
    output logic [4:0] result_dy,
    output logic [3:0] result_index,
    output logic [3:0] result_sad_weight,
    output logic [3:0] result_census_weight
);

    typedef struct packed {
        logic [5:0] dx;
        logic [4:0] dy;
        logic [3:0] index;
    } candidate_t;

    candidate_t [SLOTS-1:0] pending;
    candidate_t [SLOTS-1:0] running;
    logic [3:0]             running_block_x;
    logic [3:0]             running_sad_weight;
    logic [3:0]             running_census_weight;

    // Next block, one clock gate per slot
    for (genvar k = 0; k < SLOTS; k++) begin : gen_pending
        logic slot_enable;
        logic slot_clk;

        assign slot_enable = candidate_valid && (candidate_slot == 2'(k));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_enable),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        candidate_t value;

        always_ff @(posedge slot_clk) begin
            value <= {candidate_dx, candidate_dy, candidate_index};
        end

        assign pending[k] = value;
    end

    // Running block
    logic running_clk;

    clock_gate u_running_gate (
        .clk         (clk),
        .enable      (block_start),
        .test_enable (scan_en),
        .gated_clk   (running_clk)
    );

    always_ff @(posedge running_clk) begin
        running <= pending;
        running_block_x <= block_x;
        running_sad_weight <= sad_weight;
        running_census_weight <= census_weight;
    end

    // Slot numbers past the last slot read the last one
    function automatic logic [1:0] slot_entry(input logic [1:0] slot);
        slot_entry = (slot > 2'(SLOTS - 1)) ? 2'(SLOTS - 1) : slot;
    endfunction

    candidate_t result_candidate;

    assign result_candidate = running[slot_entry(result_slot)];

    // Read address operands
    assign read_block_x = block_start ? block_x : running_block_x;
    assign read_dx = block_start ? pending[0].dx : running[slot_entry(read_slot)].dx;
    assign read_dy = block_start ? pending[0].dy : running[slot_entry(read_slot)].dy;

    // Result fields, taken when the candidate's sums are ready
    assign result_dx = result_candidate.dx;
    assign result_dy = result_candidate.dy;
    assign result_index = result_candidate.index;
    assign result_sad_weight = running_sad_weight;
    assign result_census_weight = running_census_weight;

endmodule
