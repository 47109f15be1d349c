// Window read schedule of one block
module scorer_schedule
    import candidate_scorer_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,
    input  logic       block_start,
    output logic       read_valid,
    output logic [1:0] read_slot,
    output logic [2:0] read_row
);

    logic [6:0] step_q;
    logic       running_q;
    logic [6:0] step;
    logic       active;

    // The pin register of blk_start stands for pin-cycle B, so its own cycle is step 0
    assign step = block_start ? 7'd0 : step_q;
    assign active = block_start | running_q;

    // Reads in the first PASS_CYCLES of each candidate slot
    assign read_valid = active && (step < 7'(BLOCK_CYCLES)) && (step[3] == 1'b0);
    assign read_slot = step[5:4];
    assign read_row = step[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q <= 7'd0;
            running_q <= 1'b0;
        end else if (active) begin
            step_q <= step + 7'd1;
            running_q <= (step < 7'(BLOCK_CYCLES - 1));
        end
    end

endmodule
