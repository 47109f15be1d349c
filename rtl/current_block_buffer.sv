// Pixel input and current-block buffer. Block k of a frame is stored in SRAM k mod 2, so
// the two macros hold 64 blocks. Block n is read out on the cur bus after block n-1 has
// started. A read is planned two cycles before it reaches the macro, which lets the
// registered pix_ready drop in time whenever the next beat would hit the SRAM being read.
module current_block_buffer (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                pix_valid,
    output logic                pix_ready,
    input  logic                pix_start,
    input  logic [63:0]         pix_data,

    input  logic                core_idle,
    input  logic                core_busy,
    input  logic                bist_starting,
    input  logic [7:0]          frame_width,
    input  logic [7:0]          frame_height,
    output logic                frame_start,

    input  logic [6:0]          blocks_started,
    output logic [6:0]          rows_delivered,
    output logic                cur_valid,
    output logic [2:0]          cur_row,
    output logic [63:0]         cur_data,

    input  logic                bist_enable,
    input  logic                bist_write,
    input  logic                bist_read,
    input  logic [7:0]          bist_addr,
    input  logic [63:0]         bist_write_data,
    output logic [1:0][63:0]    bist_read_data
);

    // Pixel input state
    logic       in_frame;
    logic [2:0] write_row;
    logic [7:0] write_x;
    logic [7:0] write_y;
    logic [6:0] write_block;
    logic       accept;
    logic       store;
    logic       block_end;
    logic       last_beat;

    assign accept = pix_valid && pix_ready;
    assign store = accept && (in_frame || pix_start);
    assign frame_start = accept && !in_frame && pix_start;
    assign block_end = (write_row == 3'd7);
    assign last_beat = in_frame && block_end && (write_x == frame_width - 8'd1)
                       && (write_y == frame_height - 8'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            write_row <= 3'd0;
            write_x <= 8'd0;
            write_y <= 8'd0;
            write_block <= 7'd0;
        end else if (store) begin
            if (last_beat) begin
                in_frame <= 1'b0;
                write_row <= 3'd0;
                write_x <= 8'd0;
                write_y <= 8'd0;
                write_block <= 7'd0;
            end else begin
                in_frame <= 1'b1;
                write_row <= write_row + 3'd1;
                if (block_end) begin
                    write_block <= write_block + 7'd1;
                    if (write_x == frame_width - 8'd1) begin
                        write_x <= 8'd0;
                        write_y <= write_y + 8'd1;
                    end else begin
                        write_x <= write_x + 8'd1;
                    end
                end
            end
        end
    end

    // Beat register, written one cycle after it is taken
    logic        beat_valid;
    logic        beat_sram;
    logic [7:0]  beat_addr;
    logic [63:0] beat_data;
    logic        beat_block_end;
    logic [6:0]  blocks_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_sram <= 1'b0;
            beat_addr <= 8'd0;
            beat_block_end <= 1'b0;
        end else begin
            beat_valid <= store;
            beat_sram <= write_block[0];
            beat_addr <= {write_block[5:1], write_row};
            beat_block_end <= block_end;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= pix_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocks_written <= 7'd0;
        end else if (frame_start) begin
            blocks_written <= 7'd0;
        end else if (beat_valid && beat_block_end) begin
            blocks_written <= blocks_written + 7'd1;
        end
    end

    // Read decisions, one row a cycle
    logic       reading;
    logic [2:0] read_row;
    logic [6:0] read_block;
    logic       read_begin;
    logic       read_decide;

    assign read_begin = !reading && (blocks_written != read_block) && (blocks_started == read_block);
    assign read_decide = reading || read_begin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_row <= 3'd0;
            read_block <= 7'd0;
        end else if (frame_start) begin
            reading <= 1'b0;
            read_row <= 3'd0;
            read_block <= 7'd0;
        end else if (read_decide) begin
            read_row <= read_row + 3'd1;
            if (read_row == 3'd7) begin
                reading <= 1'b0;
                read_block <= read_block + 7'd1;
            end else begin
                reading <= 1'b1;
            end
        end
    end

    // Read pipeline: plan, macro access, macro output, capture
    logic       plan_valid;
    logic       plan_sram;
    logic [7:0] plan_addr;
    logic       access_valid;
    logic       access_sram;
    logic [7:0] access_addr;
    logic [2:0] plan_row;
    logic [2:0] access_row;
    logic       output_valid;
    logic       output_sram;
    logic [2:0] output_row;
    logic       capture_sram;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_valid <= 1'b0;
            plan_sram <= 1'b0;
            plan_addr <= 8'd0;
            plan_row <= 3'd0;
            access_valid <= 1'b0;
            access_sram <= 1'b0;
            access_addr <= 8'd0;
            access_row <= 3'd0;
            output_valid <= 1'b0;
            output_sram <= 1'b0;
            output_row <= 3'd0;
            cur_valid <= 1'b0;
            cur_row <= 3'd0;
            capture_sram <= 1'b0;
        end else begin
            plan_valid <= read_decide;
            plan_sram <= read_block[0];
            plan_addr <= {read_block[5:1], read_row};
            plan_row <= read_row;
            access_valid <= plan_valid;
            access_sram <= plan_sram;
            access_addr <= plan_addr;
            access_row <= plan_row;
            output_valid <= access_valid;
            output_sram <= access_sram;
            output_row <= access_row;
            cur_valid <= output_valid;
            cur_row <= output_row;
            capture_sram <= output_sram;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_delivered <= 7'd0;
        end else if (frame_start) begin
            rows_delivered <= 7'd0;
        end else if (output_valid && (output_row == 3'd7)) begin
            rows_delivered <= rows_delivered + 7'd1;
        end
    end

    // Macro inputs: a scheduled read wins, pix_ready keeps beats off that macro
    logic [1:0]       macro_enable;
    logic [1:0]       macro_write;
    logic [1:0][7:0]  macro_addr;
    logic [1:0][63:0] macro_read_data;
    logic [1:0][63:0] capture_data;

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            if (access_valid && (access_sram == m[0])) begin
                macro_enable[m] = 1'b1;
                macro_write[m] = 1'b0;
                macro_addr[m] = access_addr;
            end else begin
                macro_enable[m] = beat_valid && (beat_sram == m[0]);
                macro_write[m] = 1'b1;
                macro_addr[m] = beat_addr;
            end
        end
    end

    for (genvar m = 0; m < 2; m++) begin : g_block_sram
        sram_256x64 u_block (
            .clk             (clk),
            .enable          (macro_enable[m]),
            .write           (macro_write[m]),
            .addr            (macro_addr[m]),
            .write_data      (beat_data),
            .read_data       (macro_read_data[m]),
            .bist_enable     (bist_enable),
            .bist_write      (bist_write),
            .bist_read       (bist_read),
            .bist_addr       (bist_addr),
            .bist_write_data (bist_write_data)
        );

        always_ff @(posedge clk) begin
            capture_data[m] <= macro_read_data[m];
        end
    end

    assign cur_data = capture_sram ? capture_data[1] : capture_data[0];
    assign bist_read_data = capture_data;

    // pix_ready for the next cycle
    logic       next_in_frame;
    logic       next_sram;
    logic [6:0] next_block;
    logic       buffer_full;
    logic       ready_in_frame;
    logic       ready_waiting;

    assign next_in_frame = store ? !last_beat : in_frame;
    assign next_block = (store && block_end) ? write_block + 7'd1 : write_block;
    assign next_sram = next_block[0];
    assign buffer_full = (next_block - rows_delivered) >= 7'd64;
    assign ready_in_frame = !core_busy && !buffer_full
                            && !(read_decide && (read_block[0] == next_sram));
    assign ready_waiting = core_idle && !bist_starting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= next_in_frame ? ready_in_frame : ready_waiting;
        end
    end

endmodule
