// Candidate-scoring partition: scores each block's candidates against the window banks
// and returns the cheapest. Every port has its own register at the pin. Window writes and
// scheduled reads reach the banks two cycles after the pins, pass 1 and pass 2 of
// consecutive candidates overlap, and the block's best leaves SCORE_LATENCY cycles after
// blk_start.
module candidate_scorer
    import candidate_scorer_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 blk_start,
    input  logic [7:0]           blk_x,

    input  logic                 win_valid,
    input  logic                 win_bank,
    input  logic [7:0]           win_addr,
    input  logic [63:0]          win_data,

    input  logic                 cur_valid,
    input  logic [2:0]           cur_row,
    input  logic [63:0]          cur_data,

    input  logic                 cand_valid,
    input  logic [1:0]           cand_slot,
    input  logic signed [5:0]    cand_dx,
    input  logic signed [4:0]    cand_dy,
    input  logic [3:0]           cand_index,

    input  logic [3:0]           cfg_sad_weight,
    input  logic [3:0]           cfg_census_weight,

    output logic                 score_valid,
    output logic [COST_BITS-1:0] score_cost,
    output logic [5:0]           score_dx,
    output logic [4:0]           score_dy,
    output logic [7:0]           score_gain,
    output logic [8:0]           score_offset,
    output logic [3:0]           score_index,

    input  logic                 bist_start,
    output logic                 bist_done,
    output logic                 bist_fail,

    input  logic                 scan_en,
    input  logic                 test_mode,
    input  logic [3:0]           scan_in,
    output logic [3:0]           scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // Reset
    logic reset_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (reset_n)
    );

    // Input pin registers
    logic        block_start;
    logic [3:0]  block_x;
    logic        write_valid;
    logic        write_bank;
    logic [7:0]  write_addr;
    logic [63:0] write_data;
    logic        row_valid;
    logic [2:0]  row_index;
    logic [63:0] row_data;
    logic        candidate_valid;
    logic [1:0]  candidate_slot;
    logic [5:0]  candidate_dx;
    logic [4:0]  candidate_dy;
    logic [3:0]  candidate_index;
    logic [3:0]  sad_weight;
    logic [3:0]  census_weight;
    logic        test_start;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            block_start <= 1'b0;
            write_valid <= 1'b0;
            row_valid <= 1'b0;
            candidate_valid <= 1'b0;
            test_start <= 1'b0;
        end else begin
            block_start <= blk_start;
            write_valid <= win_valid;
            row_valid <= cur_valid;
            candidate_valid <= cand_valid;
            test_start <= bist_start;
        end
    end

    always_ff @(posedge clk) begin
        block_x <= blk_x[3:0];
        write_bank <= win_bank;
        write_addr <= win_addr;
        write_data <= win_data;
        row_index <= cur_row;
        row_data <= cur_data;
        candidate_slot <= cand_slot;
        candidate_dx <= cand_dx;
        candidate_dy <= cand_dy;
        candidate_index <= cand_index;
        sad_weight <= cfg_sad_weight;
        census_weight <= cfg_census_weight;
    end

    // Schedule and candidates
    logic       read_valid;
    logic [1:0] read_slot;
    logic [2:0] read_row;
    logic [3:0] read_block_x;
    logic [5:0] read_dx;
    logic [4:0] read_dy;
    logic       sums_valid;
    logic [1:0] sums_slot;
    logic [5:0] result_dx;
    logic [4:0] result_dy;
    logic [3:0] result_index;
    logic [3:0] result_sad_weight;
    logic [3:0] result_census_weight;

    scorer_schedule u_schedule (
        .clk         (clk),
        .rst_n       (reset_n),
        .block_start (block_start),
        .read_valid  (read_valid),
        .read_slot   (read_slot),
        .read_row    (read_row)
    );

    candidate_store u_candidates (
        .clk                  (clk),
        .scan_en              (scan_en),
        .block_start          (block_start),
        .block_x              (block_x),
        .sad_weight           (sad_weight),
        .census_weight        (census_weight),
        .candidate_valid      (candidate_valid),
        .candidate_slot       (candidate_slot),
        .candidate_dx         (candidate_dx),
        .candidate_dy         (candidate_dy),
        .candidate_index      (candidate_index),
        .read_slot            (read_slot),
        .read_block_x         (read_block_x),
        .read_dx              (read_dx),
        .read_dy              (read_dy),
        .result_slot          (sums_slot),
        .result_dx            (result_dx),
        .result_dy            (result_dy),
        .result_index         (result_index),
        .result_sad_weight    (result_sad_weight),
        .result_census_weight (result_census_weight)
    );

    // Window banks
    logic [1:0]       bank_enable;
    logic [1:0]       bank_write;
    logic [1:0][7:0]  bank_addr;
    logic [63:0]      bank_write_data;
    logic [1:0][63:0] bank_read_data;
    logic [1:0][63:0] capture_data;
    logic             capture_valid;
    logic [1:0]       capture_slot;
    logic [2:0]       capture_row;
    logic [2:0]       capture_shift;
    logic             capture_swap;
    logic             bist_enable;
    logic             bist_write;
    logic             bist_read;
    logic [7:0]       bist_addr;
    logic [63:0]      bist_write_data;

    window_port u_window_port (
        .clk             (clk),
        .rst_n           (reset_n),
        .write_valid     (write_valid),
        .write_bank      (write_bank),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .read_valid      (read_valid),
        .read_slot       (read_slot),
        .read_row        (read_row),
        .read_block_x    (read_block_x),
        .read_dx         (read_dx),
        .read_dy         (read_dy),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_addr       (bank_addr),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data),
        .capture_data    (capture_data),
        .capture_valid   (capture_valid),
        .capture_slot    (capture_slot),
        .capture_row     (capture_row),
        .capture_shift   (capture_shift),
        .capture_swap    (capture_swap)
    );

    // A write in a read cycle would be dropped, so the block schedule must never allow one
    assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !(write_valid && read_valid))
        else $error("window write in a scheduled read cycle");

    sram_256x64 u_bank_0 (
        .clk             (clk),
        .enable          (bank_enable[0]),
        .write           (bank_write[0]),
        .addr            (bank_addr[0]),
        .write_data      (bank_write_data),
        .read_data       (bank_read_data[0]),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    sram_256x64 u_bank_1 (
        .clk             (clk),
        .enable          (bank_enable[1]),
        .write           (bank_write[1]),
        .addr            (bank_addr[1]),
        .write_data      (bank_write_data),
        .read_data       (bank_read_data[1]),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    // Alignment
    logic [63:0] aligned_data;
    logic        aligned_valid;
    logic [1:0]  aligned_slot;
    logic [2:0]  aligned_row;

    window_aligner u_aligner (
        .clk           (clk),
        .rst_n         (reset_n),
        .capture_data  (capture_data),
        .capture_valid (capture_valid),
        .capture_slot  (capture_slot),
        .capture_row   (capture_row),
        .capture_shift (capture_shift),
        .capture_swap  (capture_swap),
        .aligned_data  (aligned_data),
        .aligned_valid (aligned_valid),
        .aligned_slot  (aligned_slot),
        .aligned_row   (aligned_row)
    );

    // Current block
    logic [63:0] current_row;
    logic [13:0] sum_current;
    logic [7:0]  mean_current;

    current_block_store u_current (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .block_start  (block_start),
        .row_valid    (row_valid),
        .row_index    (row_index),
        .row_data     (row_data),
        .read_row     (capture_row),
        .read_data    (current_row),
        .sum_current  (sum_current),
        .mean_current (mean_current)
    );

    // Pass 1
    logic [13:0] sum_reference;
    logic [21:0] sum_square;
    logic [21:0] sum_cross;
    logic [7:0]  mean_reference;

    pass1_accumulator u_pass1 (
        .clk            (clk),
        .rst_n          (reset_n),
        .row_valid      (aligned_valid),
        .row_slot       (aligned_slot),
        .row_index      (aligned_row),
        .reference_row  (aligned_data),
        .current_row    (current_row),
        .sums_valid     (sums_valid),
        .sums_slot      (sums_slot),
        .sum_reference  (sum_reference),
        .sum_square     (sum_square),
        .sum_cross      (sum_cross),
        .mean_reference (mean_reference)
    );

    logic [2:0]  buffer_read_row;
    logic [63:0] buffer_reference;
    logic [63:0] buffer_current;

    reference_buffer u_reference (
        .clk             (clk),
        .scan_en         (scan_en),
        .write_valid     (aligned_valid),
        .write_row       (aligned_row),
        .write_reference (aligned_data),
        .write_current   (current_row),
        .read_row        (buffer_read_row),
        .read_reference  (buffer_reference),
        .read_current    (buffer_current)
    );

    // Pass 2 and the gain fit run side by side from the sums
    logic                 cost_valid;
    logic [COST_BITS-1:0] cost;
    logic                 fit_valid;
    logic [7:0]           gain;
    logic [8:0]           offset;

    pass2_cost u_pass2 (
        .clk            (clk),
        .rst_n          (reset_n),
        .start          (sums_valid),
        .mean_reference (mean_reference),
        .mean_current   (mean_current),
        .sad_weight     (result_sad_weight),
        .census_weight  (result_census_weight),
        .read_row       (buffer_read_row),
        .read_reference (buffer_reference),
        .read_current   (buffer_current),
        .cost_valid     (cost_valid),
        .cost           (cost)
    );

    gain_divider u_divider (
        .clk            (clk),
        .rst_n          (reset_n),
        .start          (sums_valid),
        .sum_reference  (sum_reference),
        .sum_square     (sum_square),
        .sum_cross      (sum_cross),
        .sum_current    (sum_current),
        .mean_reference (mean_reference),
        .mean_current   (mean_current),
        .result_valid   (fit_valid),
        .gain           (gain),
        .offset         (offset)
    );

    // Both results must land in the same cycle. The checks wait for the reset
    // pin as well as the synchronized reset, because from a random start the
    // synchronizer's flops hold no reset until the first clock edge.
    assert property (@(posedge clk) disable iff (!rst_n || !reset_n) cost_valid == fit_valid)
        else $error("cost and gain results out of step");

    // Block best
    logic                 best_valid;
    logic [COST_BITS-1:0] best_cost;
    logic [5:0]           best_dx;
    logic [4:0]           best_dy;
    logic [7:0]           best_gain;
    logic [8:0]           best_offset;
    logic [3:0]           best_index;

    local_best u_best (
        .clk           (clk),
        .rst_n         (reset_n),
        .start         (sums_valid),
        .start_slot    (sums_slot),
        .start_dx      (result_dx),
        .start_dy      (result_dy),
        .start_index   (result_index),
        .result_valid  (cost_valid),
        .result_cost   (cost),
        .result_gain   (gain),
        .result_offset (offset),
        .best_valid    (best_valid),
        .best_cost     (best_cost),
        .best_dx       (best_dx),
        .best_dy       (best_dy),
        .best_gain     (best_gain),
        .best_offset   (best_offset),
        .best_index    (best_index)
    );

    // Memory BIST of both banks
    logic       test_busy;
    logic       test_done;
    logic [1:0] test_fail;

    march_bist #(
        .DATA_BITS (64),
        .MEMORIES  (2)
    ) u_bist (
        .clk             (clk),
        .rst_n           (reset_n),
        .start           (test_start),
        .busy            (test_busy),
        .done            (test_done),
        .fail            (test_fail),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data),
        .read_data       (capture_data)
    );

    // Only the word column of blk_x matters inside the window, and scan_in is used once
    // the chains are stitched
    logic unused_signals;

    assign unused_signals = ^{blk_x[7:4], scan_in, test_busy};

    // Output pin registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            score_valid <= 1'b0;
            score_cost <= '0;
            score_dx <= '0;
            score_dy <= '0;
            score_gain <= '0;
            score_offset <= '0;
            score_index <= '0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            score_valid <= best_valid;
            if (best_valid) begin
                score_cost <= best_cost;
                score_dx <= best_dx;
                score_dy <= best_dy;
                score_gain <= best_gain;
                score_offset <= best_offset;
                score_index <= best_index;
            end
            bist_done <= test_done;
            bist_fail <= |test_fail;
        end
    end

endmodule
