// Partition sizing and schedule
package candidate_scorer_pkg;

    // Pixel columns scored per cycle: 8 or 4
    localparam int COLUMNS = 8;

    localparam int PASS_CYCLES = 64 / COLUMNS;
    localparam int SLOT_CYCLES = 2 * PASS_CYCLES;
    localparam int SLOTS = (COLUMNS == 8) ? 3 : 2;
    localparam int BLOCK_CYCLES = SLOTS * SLOT_CYCLES;
    localparam int CANDIDATES = 4 * SLOTS;

    // Cycles from blk_start to score_valid, both at the partition's pins
    localparam int SCORE_LATENCY = 62;

    localparam int COST_BITS = 19;

endpackage
