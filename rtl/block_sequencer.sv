// Starts blocks in raster order and tracks the frame. A block starts once its candidates
// and current rows have been sent, its window columns are loaded, the vector output has
// room for its result and BLOCK_CYCLES have passed since the previous start. The sequencer
// also tells the window loader, one cycle ahead, whether the banks are free of reads.
module block_sequencer
    import candidate_scorer_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,

    input  logic       frame_start,
    input  logic [7:0] frame_width,
    input  logic [7:0] frame_height,
    input  logic       core_busy,
    input  logic       frame_done,
    output logic       frame_busy,
    output logic [15:0] frame_count,
    output logic       frame_count_toggle,

    input  logic [6:0] candidates_delivered,
    input  logic [6:0] rows_delivered,
    input  logic [7:0] window_row,
    input  logic [7:0] window_columns,
    input  logic       winner_valid,
    input  logic [1:0] results_held,

    output logic       block_start,
    output logic [7:0] block_x,
    output logic [6:0] blocks_started,
    output logic [7:0] next_x,
    output logic [7:0] next_y,
    output logic       window_write_free
);

    localparam int READ_SPAN = (SLOTS - 1) * SLOT_CYCLES + PASS_CYCLES;

    // Frame state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_busy <= 1'b0;
            frame_count <= 16'd0;
            frame_count_toggle <= 1'b0;
        end else if (frame_start) begin
            frame_busy <= 1'b1;
        end else if (frame_done) begin
            frame_busy <= 1'b0;
            frame_count <= frame_count + 16'd1;
            frame_count_toggle <= !frame_count_toggle;
        end
    end

    // Cycles since the last start, saturating above the block slot
    logic [6:0] since_start;
    logic [6:0] since_next;

    assign since_next = (since_start == 7'd127) ? 7'd127 : since_start + 7'd1;

    // Blocks in flight: started, winner not yet registered
    logic [1:0] in_flight;

    // Start conditions for the block at (next_x, next_y)
    logic [7:0] columns_needed;
    logic [8:0] columns_ahead;
    logic       blocks_left;
    logic       inputs_ready;
    logic       window_ready;
    logic       room;
    logic       start_now;

    assign columns_ahead = {1'b0, next_x} + 9'd3;
    always_comb begin
        if (next_x == 8'd0) begin
            columns_needed = (frame_width < 8'd16) ? frame_width : 8'd16;
        end else if (columns_ahead > {1'b0, frame_width}) begin
            columns_needed = frame_width;
        end else begin
            columns_needed = columns_ahead[7:0];
        end
    end

    assign blocks_left = frame_busy && (next_y < frame_height);
    assign inputs_ready = (candidates_delivered == blocks_started + 7'd1)
                          && (rows_delivered == blocks_started + 7'd1);
    assign window_ready = (window_row == next_y) && (window_columns >= columns_needed);
    assign room = ({1'b0, in_flight} + {1'b0, results_held}) < 3'd2;
    assign start_now = blocks_left && !core_busy && inputs_ready && window_ready && room
                       && (since_next >= 7'(BLOCK_CYCLES));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_start <= 1'b0;
            block_x <= 8'd0;
            blocks_started <= 7'd0;
            next_x <= 8'd0;
            next_y <= 8'd0;
            since_start <= 7'd127;
        end else if (frame_start) begin
            block_start <= 1'b0;
            blocks_started <= 7'd0;
            next_x <= 8'd0;
            next_y <= 8'd0;
            since_start <= 7'd127;
        end else begin
            block_start <= start_now;
            if (start_now) begin
                block_x <= next_x;
                blocks_started <= blocks_started + 7'd1;
                since_start <= 7'd0;
                if (next_x == frame_width - 8'd1) begin
                    next_x <= 8'd0;
                    next_y <= next_y + 8'd1;
                end else begin
                    next_x <= next_x + 8'd1;
                end
            end else begin
                since_start <= since_next;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 2'd0;
        end else if (block_start && !winner_valid) begin
            in_flight <= in_flight + 2'd1;
        end else if (winner_valid && !block_start) begin
            in_flight <= in_flight - 2'd1;
        end
    end

    // Age of the oldest block in flight. Its first window read is at the pins two cycles
    // after the launch, and its winner is registered three cycles after score_valid
    // leaves the partition, which must stay within LATENCY_LIMIT of that read.
    localparam int LATENCY_LIMIT = (COLUMNS == 8) ? 80 : 96;

    logic [7:0] oldest_age;
    logic [7:0] newest_age;
    logic [7:0] oldest_older;
    logic [7:0] newest_older;

    assign oldest_older = (oldest_age == 8'd255) ? oldest_age : oldest_age + 8'd1;
    assign newest_older = (newest_age == 8'd255) ? newest_age : newest_age + 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest_age <= 8'd0;
            newest_age <= 8'd0;
        end else begin
            case ({block_start, winner_valid})
                2'b10: begin
                    oldest_age <= (in_flight == 2'd0) ? 8'd1 : oldest_older;
                    newest_age <= 8'd1;
                end
                2'b01: begin
                    oldest_age <= newest_older;
                    newest_age <= newest_older;
                end
                2'b11: begin
                    oldest_age <= (in_flight == 2'd1) ? 8'd1 : newest_older;
                    newest_age <= 8'd1;
                end
                default: begin
                    oldest_age <= oldest_older;
                    newest_age <= newest_older;
                end
            endcase
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !winner_valid || ((in_flight != 2'd0) && (oldest_age == 8'(SCORE_LATENCY + 5))
                          && (oldest_age - 8'd2 <= 8'(LATENCY_LIMIT))));

    // A window write launched next cycle reaches the pins with the same delay as
    // blk_start, so it is free when no read of the latest block falls on that offset.
    logic reads_next;

    assign reads_next = (since_next < 7'(READ_SPAN))
                        && ((since_next % 7'(SLOT_CYCLES)) < 7'(PASS_CYCLES));
    assign window_write_free = !start_now && !reads_next;

endmodule
