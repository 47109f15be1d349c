// Motion estimator top: the shared units, the four candidate-scoring partitions and the
// register stages between them. Every route to a partition has three registers in the
// top (the unit's own output register and two broadcast stages), and every route back has
// two broadcast stages before the winner register, the same for all four copies, so one
// schedule, counted in the top's own cycles, serves every partition.
module motion_estimator
    import candidate_scorer_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        por_n,

    input  logic        pix_valid,
    output logic        pix_ready,
    input  logic        pix_start,
    input  logic [63:0] pix_data,

    output logic        ref_req_valid,
    input  logic        ref_req_ready,
    output logic [23:0] ref_req_addr,
    input  logic        ref_rsp_valid,
    input  logic [63:0] ref_rsp_data,

    output logic        vec_valid,
    input  logic        vec_ready,
    output logic        vec_start,
    output logic [31:0] vec_data,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // Resets: core, ring, and power-on in each domain
    // The power-on pin resets both domains as well, and alone clears the
    // outstanding fetch count and the core's register set.
    logic core_rst_n;
    logic ring_reset_n;
    logic core_pin_n;
    logic ring_pin_n;
    logic core_power_on_rst_n;
    logic ring_power_on_rst_n;

    assign core_pin_n = rst_n & por_n;
    assign ring_pin_n = ring_rst_n & por_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (core_pin_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_pin_n),
        .test_mode (test_mode),
        .rst_out_n (ring_reset_n)
    );

    reset_sync u_core_power_on_reset (
        .clk       (clk),
        .rst_in_n  (por_n),
        .test_mode (test_mode),
        .rst_out_n (core_power_on_rst_n)
    );

    reset_sync u_ring_power_on_reset (
        .clk       (ring_clk),
        .rst_in_n  (por_n),
        .test_mode (test_mode),
        .rst_out_n (ring_power_on_rst_n)
    );

    // Fetch stop
    // The core reset reaches the fetch request registers only through this
    // synchronizer. ref_req_valid then falls on a clock edge, at which the
    // outstanding count samples the same handshake as the arbiter.
    logic fetch_enable;

    bit_sync u_fetch_enable_sync (
        .clk   (clk),
        .rst_n (core_power_on_rst_n),
        .d     (core_rst_n),
        .q     (fetch_enable)
    );

    // Register ring
    logic        commit_request;
    logic        commit_acknowledge;
    logic [15:0] held_frame_size;
    logic [23:0] held_ref_base;
    logic [15:0] held_ref_stride;
    logic [23:0] held_field_base;
    logic [15:0] held_field_stride;
    logic [7:0]  held_cost_weights;
    logic        bist_request;
    logic        bist_acknowledge;
    logic        bist_refused;
    logic [15:0] frame_count;
    logic        frame_count_toggle;
    logic        frame_busy;
    logic        bist_running;
    logic        bist_done;
    logic        bist_failed;
    logic [7:0]  bist_result;

    ring_slave u_ring_slave (
        .ring_clk           (ring_clk),
        .rst_n              (ring_reset_n),
        .power_on_rst_n     (ring_power_on_rst_n),
        .scan_en            (scan_en),
        .ring_in_data       (ring_in_data),
        .ring_in_frame      (ring_in_frame),
        .ring_out_data      (ring_out_data),
        .ring_out_frame     (ring_out_frame),
        .commit_request     (commit_request),
        .commit_acknowledge (commit_acknowledge),
        .held_frame_size    (held_frame_size),
        .held_ref_base      (held_ref_base),
        .held_ref_stride    (held_ref_stride),
        .held_field_base    (held_field_base),
        .held_field_stride  (held_field_stride),
        .held_cost_weights  (held_cost_weights),
        .bist_request       (bist_request),
        .bist_acknowledge   (bist_acknowledge),
        .bist_refused       (bist_refused),
        .core_frame_busy    (frame_busy),
        .core_bist_running  (bist_running),
        .core_bist_done     (bist_done),
        .core_bist_failed   (bist_failed),
        .core_bist_result   (bist_result),
        .core_frame_count   (frame_count),
        .core_frame_toggle  (frame_count_toggle)
    );

    // Core register set
    logic        frame_start;
    logic        core_idle;
    logic        core_busy;
    logic        bist_start;
    logic [7:0]  frame_width;
    logic [7:0]  frame_height;
    logic [23:0] ref_base;
    logic [15:0] ref_stride;
    logic [23:0] field_base;
    logic [15:0] field_stride;
    logic [3:0]  sad_weight;
    logic [3:0]  census_weight;
    logic        clear_busy;
    logic        bist_finished;

    // The field-row clear begins the cycle after BIST finishes, so the finish
    // pulse holds the core busy across the gap
    assign core_busy = bist_running || bist_finished || clear_busy;
    assign core_idle = !frame_busy && !core_busy;

    core_registers u_core_registers (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .power_on_rst_n     (core_power_on_rst_n),
        .frame_start        (frame_start),
        .core_idle          (core_idle),
        .commit_request     (commit_request),
        .commit_acknowledge (commit_acknowledge),
        .held_frame_size    (held_frame_size),
        .held_ref_base      (held_ref_base),
        .held_ref_stride    (held_ref_stride),
        .held_field_base    (held_field_base),
        .held_field_stride  (held_field_stride),
        .held_cost_weights  (held_cost_weights),
        .bist_request       (bist_request),
        .bist_acknowledge   (bist_acknowledge),
        .bist_refused       (bist_refused),
        .bist_start         (bist_start),
        .frame_width        (frame_width),
        .frame_height       (frame_height),
        .ref_base           (ref_base),
        .ref_stride         (ref_stride),
        .field_base         (field_base),
        .field_stride       (field_stride),
        .sad_weight         (sad_weight),
        .census_weight      (census_weight)
    );

    // BIST
    logic             partition_bist_start;
    logic [3:0]       partition_bist_done;
    logic [3:0]       partition_bist_fail;
    logic             block_bist_enable;
    logic             block_bist_write;
    logic             block_bist_read;
    logic [7:0]       block_bist_addr;
    logic [63:0]      block_bist_write_data;
    logic [1:0][63:0] block_bist_read_data;
    logic             field_bist_enable;
    logic             field_bist_write;
    logic             field_bist_read;
    logic [7:0]       field_bist_addr;
    logic [31:0]      field_bist_write_data;
    logic [1:0][31:0] field_bist_read_data;

    top_bist u_top_bist (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .start            (bist_start),
        .running          (bist_running),
        .finished         (bist_finished),
        .done             (bist_done),
        .failed           (bist_failed),
        .result           (bist_result),
        .partition_start  (partition_bist_start),
        .partition_done   (partition_bist_done),
        .partition_fail   (partition_bist_fail),
        .block_enable     (block_bist_enable),
        .block_write      (block_bist_write),
        .block_read       (block_bist_read),
        .block_addr       (block_bist_addr),
        .block_write_data (block_bist_write_data),
        .block_read_data  (block_bist_read_data),
        .field_enable     (field_bist_enable),
        .field_write      (field_bist_write),
        .field_read       (field_bist_read),
        .field_addr       (field_bist_addr),
        .field_write_data (field_bist_write_data),
        .field_read_data  (field_bist_read_data)
    );

    // Pixel input and current blocks
    logic [6:0]  blocks_started;
    logic [6:0]  rows_delivered;
    logic        cur_valid;
    logic [2:0]  cur_row;
    logic [63:0] cur_data;

    current_block_buffer u_current_block_buffer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pix_valid       (pix_valid),
        .pix_ready       (pix_ready),
        .pix_start       (pix_start),
        .pix_data        (pix_data),
        .core_idle       (core_idle),
        .core_busy       (core_busy),
        .bist_starting   (bist_start),
        .frame_width     (frame_width),
        .frame_height    (frame_height),
        .frame_start     (frame_start),
        .blocks_started  (blocks_started),
        .rows_delivered  (rows_delivered),
        .cur_valid       (cur_valid),
        .cur_row         (cur_row),
        .cur_data        (cur_data),
        .bist_enable     (block_bist_enable),
        .bist_write      (block_bist_write),
        .bist_read       (block_bist_read),
        .bist_addr       (block_bist_addr),
        .bist_write_data (block_bist_write_data),
        .bist_read_data  (block_bist_read_data)
    );

    // Block schedule
    logic [6:0]  candidates_delivered;
    logic [7:0]  window_row;
    logic [7:0]  window_columns;
    logic        winner_valid;
    logic [1:0]  results_held;
    logic        frame_done;
    logic        block_start;
    logic [7:0]  block_x;
    logic [7:0]  next_x;
    logic [7:0]  next_y;
    logic        window_write_free;

    block_sequencer u_block_sequencer (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .frame_start          (frame_start),
        .frame_width          (frame_width),
        .frame_height         (frame_height),
        .core_busy            (core_busy),
        .frame_done           (frame_done),
        .frame_busy           (frame_busy),
        .frame_count          (frame_count),
        .frame_count_toggle   (frame_count_toggle),
        .candidates_delivered (candidates_delivered),
        .rows_delivered       (rows_delivered),
        .window_row           (window_row),
        .window_columns       (window_columns),
        .winner_valid         (winner_valid),
        .results_held         (results_held),
        .block_start          (block_start),
        .block_x              (block_x),
        .blocks_started       (blocks_started),
        .next_x               (next_x),
        .next_y               (next_y),
        .window_write_free    (window_write_free)
    );

    // Reference fetch and window writes
    logic [7:0]  finished_x;
    logic [7:0]  finished_rows;
    logic        win_valid;
    logic        win_bank;
    logic [7:0]  win_addr;
    logic [63:0] win_data;
    logic        previous_write;
    logic [7:0]  previous_write_addr;
    logic [31:0] previous_write_data;
    logic        field_loaded;

    window_loader u_window_loader (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .power_on_rst_n    (core_power_on_rst_n),
        .fetch_enable      (fetch_enable),
        .scan_en           (scan_en),
        .frame_start       (frame_start),
        .frame_width       (frame_width),
        .frame_height      (frame_height),
        .ref_base          (ref_base),
        .ref_stride        (ref_stride),
        .field_base        (field_base),
        .field_stride      (field_stride),
        .finished_rows     (finished_rows),
        .next_x            (next_x),
        .next_y            (next_y),
        .window_write_free (window_write_free),
        .ref_req_valid     (ref_req_valid),
        .ref_req_ready     (ref_req_ready),
        .ref_req_addr      (ref_req_addr),
        .ref_rsp_valid     (ref_rsp_valid),
        .ref_rsp_data      (ref_rsp_data),
        .win_valid         (win_valid),
        .win_bank          (win_bank),
        .win_addr          (win_addr),
        .win_data          (win_data),
        .field_write       (previous_write),
        .field_write_addr  (previous_write_addr),
        .field_write_data  (previous_write_data),
        .window_row        (window_row),
        .window_columns    (window_columns),
        .field_loaded      (field_loaded)
    );

    // Field rows
    logic        previous_read;
    logic [7:0]  previous_read_addr;
    logic [10:0] previous_vector;
    logic        current_read;
    logic [7:0]  current_read_addr;
    logic [10:0] current_vector;
    logic [31:0] winner_word;
    logic [7:0]  winner_x;

    field_rows u_field_rows (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .clear_start         (bist_finished),
        .clear_busy          (clear_busy),
        .previous_write      (previous_write),
        .previous_write_addr (previous_write_addr),
        .previous_write_data (previous_write_data),
        .previous_read       (previous_read),
        .previous_read_addr  (previous_read_addr),
        .previous_vector     (previous_vector),
        .current_write       (winner_valid),
        .current_write_addr  (winner_x),
        .current_write_data  (winner_word),
        .current_read        (current_read),
        .current_read_addr   (current_read_addr),
        .current_vector      (current_vector),
        .bist_enable         (field_bist_enable),
        .bist_write          (field_bist_write),
        .bist_read           (field_bist_read),
        .bist_addr           (field_bist_addr),
        .bist_write_data     (field_bist_write_data),
        .bist_read_data      (field_bist_read_data)
    );

    // Candidates
    logic [3:0][10:0] recent_vectors;
    logic [3:0]       cand_valid;
    logic [3:0][1:0]  cand_slot;
    logic [3:0][5:0]  cand_dx;
    logic [3:0][4:0]  cand_dy;
    logic [3:0][3:0]  cand_index;

    candidate_generator u_candidate_generator (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .frame_start          (frame_start),
        .frame_width          (frame_width),
        .frame_height         (frame_height),
        .blocks_started       (blocks_started),
        .candidates_delivered (candidates_delivered),
        .field_row            (window_row),
        .field_loaded         (field_loaded),
        .finished_x           (finished_x),
        .finished_rows        (finished_rows),
        .recent_vectors       (recent_vectors),
        .current_write_busy   (winner_valid),
        .previous_read        (previous_read),
        .previous_read_addr   (previous_read_addr),
        .previous_data        (previous_vector),
        .current_read         (current_read),
        .current_read_addr    (current_read_addr),
        .current_data         (current_vector),
        .cand_valid           (cand_valid),
        .cand_slot            (cand_slot),
        .cand_dx              (cand_dx),
        .cand_dy              (cand_dy),
        .cand_index           (cand_index)
    );

    // Shared bus to the partitions: launch registers of the units, then one stage at the
    // foot of each arm and one at each partition. Arm 0 feeds partitions 0 and 2, arm 1
    // feeds partitions 1 and 3.
    localparam int SHARED_BITS = 1 + 8 + 1 + 1 + 8 + 64 + 1 + 3 + 64 + 4 + 4 + 1;
    localparam int CANDIDATE_BITS = 1 + 2 + 6 + 5 + 4;
    localparam int SCORE_BITS = 1 + COST_BITS + 6 + 5 + 8 + 9 + 4 + 1 + 1;

    logic [SHARED_BITS-1:0]      shared_launch;
    logic [1:0][SHARED_BITS-1:0] shared_arm;
    logic [3:0][SHARED_BITS-1:0] shared_pin;

    assign shared_launch = {block_start, block_x, win_valid, win_bank, win_addr, win_data,
                            cur_valid, cur_row, cur_data, sad_weight, census_weight,
                            partition_bist_start};

    for (genvar a = 0; a < 2; a++) begin : g_arm
        broadcast_stage #(
            .WIDTH (SHARED_BITS)
        ) u_shared_arm (
            .clk   (clk),
            .rst_n (core_rst_n),
            .d     (shared_launch),
            .q     (shared_arm[a])
        );
    end

    // Partition pins
    logic [3:0]                pin_blk_start;
    logic [3:0][7:0]           pin_blk_x;
    logic [3:0]                pin_win_valid;
    logic [3:0]                pin_win_bank;
    logic [3:0][7:0]           pin_win_addr;
    logic [3:0][63:0]          pin_win_data;
    logic [3:0]                pin_cur_valid;
    logic [3:0][2:0]           pin_cur_row;
    logic [3:0][63:0]          pin_cur_data;
    logic [3:0][3:0]           pin_sad_weight;
    logic [3:0][3:0]           pin_census_weight;
    logic [3:0]                pin_bist_start;
    logic [3:0]                pin_cand_valid;
    logic [3:0][1:0]           pin_cand_slot;
    logic [3:0][5:0]           pin_cand_dx;
    logic [3:0][4:0]           pin_cand_dy;
    logic [3:0][3:0]           pin_cand_index;
    logic [3:0]                pin_score_valid;
    logic [3:0][COST_BITS-1:0] pin_score_cost;
    logic [3:0][5:0]           pin_score_dx;
    logic [3:0][4:0]           pin_score_dy;
    logic [3:0][7:0]           pin_score_gain;
    logic [3:0][8:0]           pin_score_offset;
    logic [3:0][3:0]           pin_score_index;
    logic [3:0]                pin_bist_done;
    logic [3:0]                pin_bist_fail;

    // Per-partition stages: shared bus at the partition, candidates out, scores back
    logic [3:0]                score_valid;
    logic [3:0][COST_BITS-1:0] score_cost;
    logic [3:0][5:0]           score_dx;
    logic [3:0][4:0]           score_dy;
    logic [3:0][7:0]           score_gain;
    logic [3:0][8:0]           score_offset;
    logic [3:0][3:0]           score_index;

    for (genvar p = 0; p < 4; p++) begin : g_partition
        logic [CANDIDATE_BITS-1:0] candidate_launch;
        logic [CANDIDATE_BITS-1:0] candidate_arm;
        logic [CANDIDATE_BITS-1:0] candidate_pin;
        logic [SCORE_BITS-1:0]     score_pin;
        logic [SCORE_BITS-1:0]     score_arm;
        logic [SCORE_BITS-1:0]     score_foot;

        broadcast_stage #(
            .WIDTH (SHARED_BITS)
        ) u_shared_pin (
            .clk   (clk),
            .rst_n (core_rst_n),
            .d     (shared_arm[p % 2]),
            .q     (shared_pin[p])
        );

        assign {pin_blk_start[p], pin_blk_x[p], pin_win_valid[p], pin_win_bank[p],
                pin_win_addr[p], pin_win_data[p], pin_cur_valid[p], pin_cur_row[p],
                pin_cur_data[p], pin_sad_weight[p], pin_census_weight[p],
                pin_bist_start[p]} = shared_pin[p];

        assign candidate_launch = {cand_valid[p], cand_slot[p], cand_dx[p], cand_dy[p],
                                   cand_index[p]};

        broadcast_stage #(
            .WIDTH (CANDIDATE_BITS)
        ) u_candidate_arm (
            .clk   (clk),
            .rst_n (core_rst_n),
            .d     (candidate_launch),
            .q     (candidate_arm)
        );

        broadcast_stage #(
            .WIDTH (CANDIDATE_BITS)
        ) u_candidate_pin (
            .clk   (clk),
            .rst_n (core_rst_n),
            .d     (candidate_arm),
            .q     (candidate_pin)
        );

        assign {pin_cand_valid[p], pin_cand_slot[p], pin_cand_dx[p], pin_cand_dy[p],
                pin_cand_index[p]} = candidate_pin;

        assign score_pin = {pin_score_valid[p], pin_score_cost[p], pin_score_dx[p],
                            pin_score_dy[p], pin_score_gain[p], pin_score_offset[p],
                            pin_score_index[p], pin_bist_done[p], pin_bist_fail[p]};

        broadcast_stage #(
            .WIDTH (SCORE_BITS)
        ) u_score_arm (
            .clk   (clk),
            .rst_n (core_rst_n),
            .d     (score_pin),
            .q     (score_arm)
        );

        broadcast_stage #(
            .WIDTH (SCORE_BITS)
        ) u_score_foot (
            .clk   (clk),
            .rst_n (core_rst_n),
            .d     (score_arm),
            .q     (score_foot)
        );

        assign {score_valid[p], score_cost[p], score_dx[p], score_dy[p], score_gain[p],
                score_offset[p], score_index[p], partition_bist_done[p],
                partition_bist_fail[p]} = score_foot;
    end

    candidate_scorer u_scorer_0 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .blk_start         (pin_blk_start[0]),
        .blk_x             (pin_blk_x[0]),
        .win_valid         (pin_win_valid[0]),
        .win_bank          (pin_win_bank[0]),
        .win_addr          (pin_win_addr[0]),
        .win_data          (pin_win_data[0]),
        .cur_valid         (pin_cur_valid[0]),
        .cur_row           (pin_cur_row[0]),
        .cur_data          (pin_cur_data[0]),
        .cand_valid        (pin_cand_valid[0]),
        .cand_slot         (pin_cand_slot[0]),
        .cand_dx           (pin_cand_dx[0]),
        .cand_dy           (pin_cand_dy[0]),
        .cand_index        (pin_cand_index[0]),
        .cfg_sad_weight    (pin_sad_weight[0]),
        .cfg_census_weight (pin_census_weight[0]),
        .score_valid       (pin_score_valid[0]),
        .score_cost        (pin_score_cost[0]),
        .score_dx          (pin_score_dx[0]),
        .score_dy          (pin_score_dy[0]),
        .score_gain        (pin_score_gain[0]),
        .score_offset      (pin_score_offset[0]),
        .score_index       (pin_score_index[0]),
        .bist_start        (pin_bist_start[0]),
        .bist_done         (pin_bist_done[0]),
        .bist_fail         (pin_bist_fail[0]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0])
    );

    candidate_scorer u_scorer_1 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .blk_start         (pin_blk_start[1]),
        .blk_x             (pin_blk_x[1]),
        .win_valid         (pin_win_valid[1]),
        .win_bank          (pin_win_bank[1]),
        .win_addr          (pin_win_addr[1]),
        .win_data          (pin_win_data[1]),
        .cur_valid         (pin_cur_valid[1]),
        .cur_row           (pin_cur_row[1]),
        .cur_data          (pin_cur_data[1]),
        .cand_valid        (pin_cand_valid[1]),
        .cand_slot         (pin_cand_slot[1]),
        .cand_dx           (pin_cand_dx[1]),
        .cand_dy           (pin_cand_dy[1]),
        .cand_index        (pin_cand_index[1]),
        .cfg_sad_weight    (pin_sad_weight[1]),
        .cfg_census_weight (pin_census_weight[1]),
        .score_valid       (pin_score_valid[1]),
        .score_cost        (pin_score_cost[1]),
        .score_dx          (pin_score_dx[1]),
        .score_dy          (pin_score_dy[1]),
        .score_gain        (pin_score_gain[1]),
        .score_offset      (pin_score_offset[1]),
        .score_index       (pin_score_index[1]),
        .bist_start        (pin_bist_start[1]),
        .bist_done         (pin_bist_done[1]),
        .bist_fail         (pin_bist_fail[1]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4])
    );

    candidate_scorer u_scorer_2 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .blk_start         (pin_blk_start[2]),
        .blk_x             (pin_blk_x[2]),
        .win_valid         (pin_win_valid[2]),
        .win_bank          (pin_win_bank[2]),
        .win_addr          (pin_win_addr[2]),
        .win_data          (pin_win_data[2]),
        .cur_valid         (pin_cur_valid[2]),
        .cur_row           (pin_cur_row[2]),
        .cur_data          (pin_cur_data[2]),
        .cand_valid        (pin_cand_valid[2]),
        .cand_slot         (pin_cand_slot[2]),
        .cand_dx           (pin_cand_dx[2]),
        .cand_dy           (pin_cand_dy[2]),
        .cand_index        (pin_cand_index[2]),
        .cfg_sad_weight    (pin_sad_weight[2]),
        .cfg_census_weight (pin_census_weight[2]),
        .score_valid       (pin_score_valid[2]),
        .score_cost        (pin_score_cost[2]),
        .score_dx          (pin_score_dx[2]),
        .score_dy          (pin_score_dy[2]),
        .score_gain        (pin_score_gain[2]),
        .score_offset      (pin_score_offset[2]),
        .score_index       (pin_score_index[2]),
        .bist_start        (pin_bist_start[2]),
        .bist_done         (pin_bist_done[2]),
        .bist_fail         (pin_bist_fail[2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8])
    );

    candidate_scorer u_scorer_3 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .blk_start         (pin_blk_start[3]),
        .blk_x             (pin_blk_x[3]),
        .win_valid         (pin_win_valid[3]),
        .win_bank          (pin_win_bank[3]),
        .win_addr          (pin_win_addr[3]),
        .win_data          (pin_win_data[3]),
        .cur_valid         (pin_cur_valid[3]),
        .cur_row           (pin_cur_row[3]),
        .cur_data          (pin_cur_data[3]),
        .cand_valid        (pin_cand_valid[3]),
        .cand_slot         (pin_cand_slot[3]),
        .cand_dx           (pin_cand_dx[3]),
        .cand_dy           (pin_cand_dy[3]),
        .cand_index        (pin_cand_index[3]),
        .cfg_sad_weight    (pin_sad_weight[3]),
        .cfg_census_weight (pin_census_weight[3]),
        .score_valid       (pin_score_valid[3]),
        .score_cost        (pin_score_cost[3]),
        .score_dx          (pin_score_dx[3]),
        .score_dy          (pin_score_dy[3]),
        .score_gain        (pin_score_gain[3]),
        .score_offset      (pin_score_offset[3]),
        .score_index       (pin_score_index[3]),
        .bist_start        (pin_bist_start[3]),
        .bist_done         (pin_bist_done[3]),
        .bist_fail         (pin_bist_fail[3]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12])
    );

    // The top's own chains are inserted by the flow
    assign scan_out[19:16] = 4'b0000;

    // Winner and vector output
    logic winner_first;
    logic winner_last;

    winner_select u_winner_select (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .frame_start    (frame_start),
        .frame_width    (frame_width),
        .frame_height   (frame_height),
        .score_valid    (score_valid[0]),
        .score_cost     (score_cost),
        .score_dx       (score_dx),
        .score_dy       (score_dy),
        .score_gain     (score_gain),
        .score_offset   (score_offset),
        .score_index    (score_index),
        .winner_valid   (winner_valid),
        .winner_word    (winner_word),
        .winner_x       (winner_x),
        .winner_first   (winner_first),
        .winner_last    (winner_last),
        .finished_x     (finished_x),
        .finished_rows  (finished_rows),
        .recent_vectors (recent_vectors)
    );

    // The four copies run in lockstep
    assert property (@(posedge clk) disable iff (!core_rst_n)
        score_valid == {4{score_valid[0]}});

    vector_output u_vector_output (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .push       (winner_valid),
        .push_data  (winner_word),
        .push_start (winner_first),
        .push_last  (winner_last),
        .held       (results_held),
        .frame_done (frame_done),
        .vec_valid  (vec_valid),
        .vec_ready  (vec_ready),
        .vec_start  (vec_start),
        .vec_data   (vec_data)
    );

endmodule
