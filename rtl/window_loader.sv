// Fetches each block row's previous field row and reference window. The requests and the
// reader of the response buffer walk the same order (the row's field words, then word
// columns 0 to W-1 over the window lines inside the frame), so responses need no tag.
// Window words are broadcast in bank-free cycles, columns 0 to 15 before the row's first
// block and column c once block c-13 has started. A row begins after the last winner of
// the row before it has been registered.
module window_loader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        power_on_rst_n,
    input  logic        fetch_enable,
    input  logic        scan_en,

    input  logic        frame_start,
    input  logic [7:0]  frame_width,
    input  logic [7:0]  frame_height,
    input  logic [23:0] ref_base,
    input  logic [15:0] ref_stride,
    input  logic [23:0] field_base,
    input  logic [15:0] field_stride,

    input  logic [7:0]  finished_rows,
    input  logic [7:0]  next_x,
    input  logic [7:0]  next_y,
    input  logic        window_write_free,

    output logic        ref_req_valid,
    input  logic        ref_req_ready,
    output logic [23:0] ref_req_addr,
    input  logic        ref_rsp_valid,
    input  logic [63:0] ref_rsp_data,

    output logic        win_valid,
    output logic        win_bank,
    output logic [7:0]  win_addr,
    output logic [63:0] win_data,

    output logic        field_write,
    output logic [7:0]  field_write_addr,
    output logic [31:0] field_write_data,

    output logic [7:0]  window_row,
    output logic [7:0]  window_columns,
    output logic        field_loaded
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        FIELD,
        WINDOW,
        ROW_WAIT
    } walk_state_t;

    // Row geometry shared by both walks
    logic [6:0]  field_words;
    logic [23:0] stride_row;

    assign field_words = 7'((frame_width + 8'd1) >> 1);
    assign stride_row = {5'd0, ref_stride, 3'd0};

    function automatic logic [4:0] first_line(input logic [7:0] row);
        return (row == 8'd0) ? 5'd8 : 5'd0;
    endfunction

    function automatic logic [4:0] last_line(input logic [7:0] row, input logic [7:0] height);
        return (row == height - 8'd1) ? 5'd15 : 5'd23;
    endfunction

    // Fetch accounting. The outstanding count and the pin registers that feed it are
    // cleared only by the power-on reset, so responses to requests made before a core
    // reset are still counted and can be dropped.
    logic        taken;
    logic        response_valid;
    logic [63:0] response_data;
    logic [4:0]  outstanding;

    always_ff @(posedge clk or negedge power_on_rst_n) begin
        if (!power_on_rst_n) begin
            taken <= 1'b0;
            response_valid <= 1'b0;
            outstanding <= 5'd0;
        end else begin
            taken <= ref_req_valid && ref_req_ready;
            response_valid <= ref_rsp_valid;
            if (taken && !response_valid) begin
                outstanding <= outstanding + 5'd1;
            end else if (response_valid && !taken) begin
                outstanding <= outstanding - 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        response_data <= ref_rsp_data;
    end

    logic draining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining <= 1'b1;
        end else if ((outstanding == 5'd0) && !taken) begin
            draining <= 1'b0;
        end
    end

    // Response buffer
    logic        buffer_pop;
    logic        head_valid;
    logic [63:0] head_data;
    logic [4:0]  buffered;

    response_buffer u_response_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (response_valid && !draining),
        .push_data  (response_data),
        .pop        (buffer_pop),
        .head_valid (head_valid),
        .head_data  (head_data),
        .count      (buffered)
    );

    // Request queue in front of the port register
    // The queue and the port register are cleared only by the power-on reset
    // and, on a clock edge, by the synchronized core reset. An asynchronous
    // clear would drop ref_req_valid between edges, while the arbiter, which
    // sees the pin late, could still take the request that the count misses.
    logic [1:0][23:0] queue_addr;
    logic [1:0]       queue_count;
    logic             queue_write;
    logic             queue_read;
    logic             queue_push;
    logic             queue_pop;
    logic [23:0]      request_addr;
    logic [5:0]       credits_used;
    logic             request_wanted;

    assign credits_used = {1'b0, outstanding} + {5'd0, taken} + {5'd0, ref_req_valid}
                          + {4'd0, queue_count} + {1'b0, buffered};
    assign queue_push = request_wanted && !draining && (queue_count != 2'd2)
                        && (credits_used < 6'd24);
    assign queue_pop = (!ref_req_valid || ref_req_ready) && (queue_count != 2'd0);

    always_ff @(posedge clk or negedge power_on_rst_n) begin
        if (!power_on_rst_n) begin
            queue_count <= 2'd0;
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            queue_addr <= '0;
            ref_req_valid <= 1'b0;
            ref_req_addr <= 24'd0;
        end else if (!fetch_enable) begin
            queue_count <= 2'd0;
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            ref_req_valid <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_addr[queue_write] <= request_addr;
                queue_write <= !queue_write;
            end
            if (queue_pop) begin
                queue_read <= !queue_read;
            end
            if (queue_push && !queue_pop) begin
                queue_count <= queue_count + 2'd1;
            end else if (queue_pop && !queue_push) begin
                queue_count <= queue_count - 2'd1;
            end
            if (!ref_req_valid || ref_req_ready) begin
                ref_req_valid <= queue_count != 2'd0;
                ref_req_addr <= queue_addr[queue_read];
            end
        end
    end

    // Request walk
    walk_state_t request_state;
    logic [7:0]  request_row;
    logic [6:0]  request_word;
    logic [7:0]  request_column;
    logic [4:0]  request_line;
    logic [23:0] row_base;
    logic [23:0] field_row_base;
    logic [23:0] column_address;
    logic [23:0] line_address;

    assign request_wanted = (request_state == FIELD) || (request_state == WINDOW);
    assign request_addr = (request_state == FIELD) ? field_row_base + {17'd0, request_word}
                                                   : line_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_state <= IDLE;
            request_row <= 8'd0;
            request_word <= 7'd0;
            request_column <= 8'd0;
            request_line <= 5'd0;
            row_base <= 24'd0;
            field_row_base <= 24'd0;
            column_address <= 24'd0;
            line_address <= 24'd0;
        end else if (frame_start) begin
            request_state <= SETUP;
        end else begin
            case (request_state)
                SETUP: begin
                    request_state <= FIELD;
                    request_row <= 8'd0;
                    request_word <= 7'd0;
                    row_base <= ref_base - stride_row;
                    field_row_base <= field_base;
                end
                FIELD: begin
                    if (queue_push) begin
                        request_word <= request_word + 7'd1;
                        if (request_word == field_words - 7'd1) begin
                            request_state <= WINDOW;
                            request_column <= 8'd0;
                            request_line <= first_line(request_row);
                            if (request_row == 8'd0) begin
                                column_address <= row_base + stride_row;
                                line_address <= row_base + stride_row;
                            end else begin
                                column_address <= row_base;
                                line_address <= row_base;
                            end
                        end
                    end
                end
                WINDOW: begin
                    if (queue_push) begin
                        if (request_line == last_line(request_row, frame_height)) begin
                            request_line <= first_line(request_row);
                            request_column <= request_column + 8'd1;
                            column_address <= column_address + 24'd1;
                            line_address <= column_address + 24'd1;
                            if (request_column == frame_width - 8'd1) begin
                                request_state <= ROW_WAIT;
                            end
                        end else begin
                            request_line <= request_line + 5'd1;
                            line_address <= line_address + {8'd0, ref_stride};
                        end
                    end
                end
                ROW_WAIT: begin
                    if (finished_rows != request_row) begin
                        if (request_row == frame_height - 8'd1) begin
                            request_state <= IDLE;
                        end else begin
                            request_state <= FIELD;
                            request_row <= request_row + 8'd1;
                            request_word <= 7'd0;
                            row_base <= row_base + stride_row;
                            field_row_base <= field_row_base + {8'd0, field_stride};
                        end
                    end
                end
                default: begin
                    request_state <= IDLE;
                end
            endcase
        end
    end

    // Consumer walk
    walk_state_t consume_state;
    logic [6:0]  consume_word;
    logic        consume_half;
    logic [7:0]  consume_column;
    logic [4:0]  consume_line;
    logic        column_allowed;
    logic        window_write;
    logic        field_step;
    logic        field_words_done;

    assign column_allowed = (consume_column < 8'd16) || (next_y != window_row)
                            || ({1'b0, next_x} + 9'd12 >= {1'b0, consume_column});
    assign window_write = (consume_state == WINDOW) && head_valid && window_write_free
                          && column_allowed;
    assign field_step = (consume_state == FIELD) && head_valid;
    assign buffer_pop = window_write || (field_step && consume_half);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            consume_state <= IDLE;
            consume_word <= 7'd0;
            consume_half <= 1'b0;
            consume_column <= 8'd0;
            consume_line <= 5'd0;
            window_row <= 8'd0;
            window_columns <= 8'd0;
            field_words_done <= 1'b0;
        end else if (frame_start) begin
            consume_state <= FIELD;
            consume_word <= 7'd0;
            consume_half <= 1'b0;
            window_row <= 8'd0;
            window_columns <= 8'd0;
            field_words_done <= 1'b0;
        end else begin
            case (consume_state)
                FIELD: begin
                    if (field_step) begin
                        consume_half <= !consume_half;
                        if (consume_half) begin
                            consume_word <= consume_word + 7'd1;
                            if (consume_word == field_words - 7'd1) begin
                                consume_state <= WINDOW;
                                field_words_done <= 1'b1;
                                consume_column <= 8'd0;
                                consume_line <= first_line(window_row);
                            end
                        end
                    end
                end
                WINDOW: begin
                    if (window_write) begin
                        if (consume_line == last_line(window_row, frame_height)) begin
                            consume_line <= first_line(window_row);
                            consume_column <= consume_column + 8'd1;
                            window_columns <= window_columns + 8'd1;
                            if (consume_column == frame_width - 8'd1) begin
                                consume_state <= ROW_WAIT;
                            end
                        end else begin
                            consume_line <= consume_line + 5'd1;
                        end
                    end
                end
                ROW_WAIT: begin
                    if (finished_rows != window_row) begin
                        if (window_row == frame_height - 8'd1) begin
                            consume_state <= IDLE;
                        end else begin
                            consume_state <= FIELD;
                            window_row <= window_row + 8'd1;
                            window_columns <= 8'd0;
                            field_words_done <= 1'b0;
                            consume_word <= 7'd0;
                            consume_half <= 1'b0;
                        end
                    end
                end
                default: begin
                    consume_state <= IDLE;
                end
            endcase
        end
    end

    // The last field entry is written one cycle after its step, and the generator's first
    // read must come after it
    assign field_loaded = field_words_done && !field_write;

    // Window write and field write registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid <= 1'b0;
            win_bank <= 1'b0;
            win_addr <= 8'd0;
            win_data <= 64'd0;
            field_write <= 1'b0;
            field_write_addr <= 8'd0;
            field_write_data <= 32'd0;
        end else begin
            win_valid <= window_write;
            if (window_write) begin
                win_bank <= consume_column[0] ^ consume_line[0];
                win_addr <= {consume_line, consume_column[3:1]};
                win_data <= head_data;
            end
            field_write <= field_step;
            if (field_step) begin
                field_write_addr <= {consume_word, consume_half};
                field_write_data <= consume_half ? head_data[63:32] : head_data[31:0];
            end
        end
    end

endmodule
