// Forms each block's candidates once the block before it has started, and sends them to
// the partitions one slot a cycle. Predictors come from the winner of block bx-2, the row
// above in the current field row, and entries bx and bx+2 of the previous field row. Each
// current field entry is read once, as the above-right of block e-1, and a short shift
// register keeps the above and above-left entries.
module candidate_generator
    import candidate_scorer_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,

    input  logic                frame_start,
    input  logic [7:0]          frame_width,
    input  logic [7:0]          frame_height,

    input  logic [6:0]          blocks_started,
    output logic [6:0]          candidates_delivered,

    input  logic [7:0]          field_row,
    input  logic                field_loaded,
    input  logic [7:0]          finished_x,
    input  logic [7:0]          finished_rows,
    input  logic [3:0][10:0]    recent_vectors,
    input  logic                current_write_busy,

    output logic                previous_read,
    output logic [7:0]          previous_read_addr,
    input  logic [10:0]         previous_data,
    output logic                current_read,
    output logic [7:0]          current_read_addr,
    input  logic [10:0]         current_data,

    output logic [3:0]          cand_valid,
    output logic [3:0][1:0]     cand_slot,
    output logic [3:0][5:0]     cand_dx,
    output logic [3:0][4:0]     cand_dy,
    output logic [3:0][3:0]     cand_index
);

    // Predictor sources
    typedef enum logic [2:0] {
        ZERO,
        LEFT_WINNER,
        ABOVE,
        ABOVE_RIGHT,
        ABOVE_LEFT,
        PREVIOUS,
        PREVIOUS_RIGHT
    } source_t;

    localparam logic [2:0] NO_UPDATE = 3'd7;

    function automatic source_t source_of(input int index);
        if (COLUMNS == 8) begin
            case (index)
                1, 7: return LEFT_WINNER;
                2, 8: return ABOVE;
                3, 9: return ABOVE_RIGHT;
                4: return ABOVE_LEFT;
                5, 10: return PREVIOUS;
                6, 11: return PREVIOUS_RIGHT;
                default: return ZERO;
            endcase
        end else begin
            case (index)
                1, 5: return LEFT_WINNER;
                2, 6: return ABOVE;
                3: return PREVIOUS;
                4, 7: return ABOVE_RIGHT;
                default: return ZERO;
            endcase
        end
    endfunction

    // LFSR field that picks the update, NO_UPDATE for plain predictors
    function automatic logic [2:0] update_of(input int index);
        int first;
        first = (COLUMNS == 8) ? 7 : 5;
        if (index >= first) begin
            return 3'(index - first);
        end
        return NO_UPDATE;
    endfunction

    // Block being prepared
    logic [7:0] block_x;
    logic [7:0] block_y;

    // Wait for the block before to start, the field row, and the winner of bx-2
    logic field_ready;
    logic winner_ready;
    logic can_begin;

    assign field_ready = field_loaded && (field_row == block_y) && (finished_rows >= block_y);
    assign winner_ready = (block_x < 8'd2) || (finished_rows > block_y)
                          || ({1'b0, finished_x} + 9'd1 >= {1'b0, block_x});
    assign can_begin = (blocks_started == candidates_delivered) && (block_y < frame_height)
                       && field_ready && winner_ready && !current_write_busy;

    // Steps: two reads, two captures, then one slot a cycle
    logic [3:0] step;
    logic       busy;
    logic       last_slot;

    assign last_slot = (step == 4'(4 + SLOTS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 4'd0;
        end else if (frame_start) begin
            busy <= 1'b0;
            step <= 4'd0;
        end else if (!busy) begin
            if (can_begin) begin
                busy <= 1'b1;
                step <= 4'd1;
            end
        end else if (last_slot) begin
            busy <= 1'b0;
            step <= 4'd0;
        end else begin
            step <= step + 4'd1;
        end
    end

    // Reads: step 0 asks for the above-right (entry 0 at bx 0) and previous entry bx,
    // step 1 for entry 1 at bx 0 and previous entry bx+2. Step 0 waits for a winner write.
    logic read_first;
    logic read_second;

    assign read_first = !busy && can_begin;
    assign read_second = busy && (step == 4'd1);
    assign current_read = read_first || (read_second && (block_x == 8'd0));
    assign current_read_addr = read_first ? ((block_x == 8'd0) ? 8'd0 : block_x + 8'd1) : 8'd1;
    assign previous_read = read_first || read_second;
    assign previous_read_addr = read_first ? block_x : block_x + 8'd2;

    // Predictor registers
    logic [10:0] left_winner;
    logic [10:0] above;
    logic [10:0] above_right;
    logic [10:0] above_left;
    logic [10:0] previous;
    logic [10:0] previous_right;
    logic [1:0]  left_column;

    assign left_column = block_x[1:0] - 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_winner <= 11'd0;
            above <= 11'd0;
            above_right <= 11'd0;
            above_left <= 11'd0;
            previous <= 11'd0;
            previous_right <= 11'd0;
        end else if (busy) begin
            if (step == 4'd2) begin
                left_winner <= recent_vectors[left_column];
                previous <= previous_data;
                if (block_x == 8'd0) begin
                    above <= current_data;
                    above_left <= 11'd0;
                end else begin
                    above_left <= above;
                    above <= above_right;
                    above_right <= current_data;
                end
            end
            if (step == 4'd3) begin
                previous_right <= previous_data;
                if (block_x == 8'd0) begin
                    above_right <= current_data;
                end
            end
        end
    end

    // Predictors outside the frame are zero
    logic inside_left_winner;
    logic inside_above;
    logic inside_above_right;
    logic inside_above_left;
    logic inside_previous_right;
    logic [8:0] right_margin;

    assign right_margin = {1'b0, frame_width} - {1'b0, block_x} - 9'd1;
    assign inside_left_winner = (block_x >= 8'd2);
    assign inside_above = (block_y != 8'd0);
    assign inside_above_right = inside_above && (right_margin >= 9'd1);
    assign inside_above_left = inside_above && (block_x != 8'd0);
    assign inside_previous_right = (right_margin >= 9'd2);

    function automatic logic [10:0] pick(input source_t source, input logic [10:0] left_value,
                                         input logic [10:0] above_value,
                                         input logic [10:0] above_right_value,
                                         input logic [10:0] above_left_value,
                                         input logic [10:0] previous_value,
                                         input logic [10:0] previous_right_value);
        case (source)
            LEFT_WINNER: return left_value;
            ABOVE: return above_value;
            ABOVE_RIGHT: return above_right_value;
            ABOVE_LEFT: return above_left_value;
            PREVIOUS: return previous_value;
            PREVIOUS_RIGHT: return previous_right_value;
            default: return 11'd0;
        endcase
    endfunction

    logic [10:0] masked_left_winner;
    logic [10:0] masked_above;
    logic [10:0] masked_above_right;
    logic [10:0] masked_above_left;
    logic [10:0] masked_previous_right;

    assign masked_left_winner = inside_left_winner ? left_winner : 11'd0;
    assign masked_above = inside_above ? above : 11'd0;
    assign masked_above_right = inside_above_right ? above_right : 11'd0;
    assign masked_above_left = inside_above_left ? above_left : 11'd0;
    assign masked_previous_right = inside_previous_right ? previous_right : 11'd0;

    // Limits: search range and frame in one clamp, since both ranges contain zero
    logic signed [6:0] low_x;
    logic signed [6:0] high_x;
    logic signed [5:0] low_y;
    logic signed [5:0] high_y;
    logic [8:0]        bottom_margin;

    assign bottom_margin = {1'b0, frame_height} - {1'b0, block_y} - 9'd1;
    assign low_x = (block_x >= 8'd2) ? -7'sd16 : -$signed({3'b0, block_x[0], 3'd0});
    assign high_x = (right_margin >= 9'd2) ? 7'sd16 : $signed({3'b0, right_margin[0], 3'd0});
    assign low_y = (block_y != 8'd0) ? -6'sd8 : 6'sd0;
    assign high_y = (bottom_margin != 9'd0) ? 6'sd8 : 6'sd0;

    // The limits fit the port widths, so the clamped values are cut to them
    function automatic logic [5:0] limit_x(input logic signed [6:0] value,
                                           input logic signed [6:0] low,
                                           input logic signed [6:0] high);
        if (value < low) begin
            return low[5:0];
        end else if (value > high) begin
            return high[5:0];
        end
        return value[5:0];
    endfunction

    function automatic logic [4:0] limit_y(input logic signed [5:0] value,
                                           input logic signed [5:0] low,
                                           input logic signed [5:0] high);
        if (value < low) begin
            return low[4:0];
        end else if (value > high) begin
            return high[4:0];
        end
        return value[4:0];
    endfunction

    // LFSR
    logic [15:0] lfsr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr <= 16'hACE1;
        end else if (frame_start) begin
            lfsr <= 16'hACE1;
        end else if (busy && last_slot) begin
            lfsr <= (lfsr >> 1) ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
    end

    // One slot a cycle, candidate 4k+p to partition p
    logic [1:0] slot;

    assign slot = 2'(step - 4'd4);

    for (genvar p = 0; p < 4; p++) begin : g_partition
        logic [10:0]       predictor;
        logic [2:0]        update_field;
        logic [2:0]        update_code;
        logic signed [6:0] step_x;
        logic signed [5:0] step_y;
        logic signed [6:0] sum_x;
        logic signed [5:0] sum_y;
        logic [5:0]        limited_x;
        logic [4:0]        limited_y;
        logic [3:0]        index;

        assign index = 4'(4 * slot + p);

        always_comb begin
            predictor = 11'd0;
            update_field = NO_UPDATE;
            for (int k = 0; k < SLOTS; k++) begin
                if (slot == 2'(k)) begin
                    predictor = pick(source_of(4 * k + p), masked_left_winner, masked_above,
                                     masked_above_right, masked_above_left, previous,
                                     masked_previous_right);
                    update_field = update_of(4 * k + p);
                end
            end
        end

        always_comb begin
            case (update_field)
                3'd0: update_code = lfsr[2:0];
                3'd1: update_code = lfsr[5:3];
                3'd2: update_code = lfsr[8:6];
                3'd3: update_code = lfsr[11:9];
                3'd4: update_code = lfsr[14:12];
                default: update_code = 3'd0;
            endcase
        end

        // Update table U: (1,0) (-1,0) (0,1) (0,-1) (2,0) (-2,0) (1,1) (-1,-1)
        always_comb begin
            if (update_field == NO_UPDATE) begin
                step_x = 7'sd0;
                step_y = 6'sd0;
            end else begin
                case (update_code)
                    3'd0: begin
                        step_x = 7'sd1;
                        step_y = 6'sd0;
                    end
                    3'd1: begin
                        step_x = -7'sd1;
                        step_y = 6'sd0;
                    end
                    3'd2: begin
                        step_x = 7'sd0;
                        step_y = 6'sd1;
                    end
                    3'd3: begin
                        step_x = 7'sd0;
                        step_y = -6'sd1;
                    end
                    3'd4: begin
                        step_x = 7'sd2;
                        step_y = 6'sd0;
                    end
                    3'd5: begin
                        step_x = -7'sd2;
                        step_y = 6'sd0;
                    end
                    3'd6: begin
                        step_x = 7'sd1;
                        step_y = 6'sd1;
                    end
                    default: begin
                        step_x = -7'sd1;
                        step_y = -6'sd1;
                    end
                endcase
            end
        end

        assign sum_x = 7'($signed(predictor[5:0])) + step_x;
        assign sum_y = 6'($signed(predictor[10:6])) + step_y;

        assign limited_x = limit_x(sum_x, low_x, high_x);
        assign limited_y = limit_y(sum_y, low_y, high_y);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                cand_valid[p] <= 1'b0;
                cand_slot[p] <= 2'd0;
                cand_dx[p] <= 6'd0;
                cand_dy[p] <= 5'd0;
                cand_index[p] <= 4'd0;
            end else begin
                cand_valid[p] <= busy && (step >= 4'd4);
                cand_slot[p] <= slot;
                cand_dx[p] <= limited_x;
                cand_dy[p] <= limited_y;
                cand_index[p] <= index;
            end
        end
    end

    // Block position and delivered count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_x <= 8'd0;
            block_y <= 8'd0;
            candidates_delivered <= 7'd0;
        end else if (frame_start) begin
            block_x <= 8'd0;
            block_y <= 8'd0;
            candidates_delivered <= 7'd0;
        end else if (busy && last_slot) begin
            candidates_delivered <= candidates_delivered + 7'd1;
            if (block_x == frame_width - 8'd1) begin
                block_x <= 8'd0;
                block_y <= block_y + 8'd1;
            end else begin
                block_x <= block_x + 8'd1;
            end
        end
    end

endmodule
