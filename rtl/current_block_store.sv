// Current block store: two 8-row buffers, one filled while the other is scored.
// Rows of the next block go to the filling buffer in any order, and its pixel sum
// is kept as they arrive. The block start swaps the buffers and takes the sum.
module current_block_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        block_start,
    input  logic        row_valid,
    input  logic [2:0]  row_index,
    input  logic [63:0] row_data,
    input  logic [2:0]  read_row,
    output logic [63:0] read_data,
    output logic [13:0] sum_current,
    output logic [7:0]  mean_current
);

    logic active_buffer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_buffer <= 1'b0;
        end else if (block_start) begin
            active_buffer <= ~active_buffer;
        end
    end

    // Row registers, one clock gate per row
    logic [1:0][7:0][63:0] rows;

    for (genvar b = 0; b < 2; b++) begin : gen_buffer
        for (genvar i = 0; i < 8; i++) begin : gen_row
            logic row_enable;
            logic row_clk;

            assign row_enable = row_valid && (row_index == 3'(i)) && (active_buffer != 1'(b));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (row_enable),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            logic [63:0] value;

            always_ff @(posedge row_clk) begin
                value <= row_data;
            end

            assign rows[b][i] = value;
        end
    end

    // Registered read, asked one cycle ahead so the row select stays off the multiplier path
    always_ff @(posedge clk) begin
        read_data <= rows[active_buffer][read_row];
    end

    // Pixel sum of the filling buffer
    logic [10:0] row_sum_next;
    logic [10:0] row_sum;
    logic        row_sum_valid;
    logic [13:0] fill_sum;
    logic [13:0] fill_sum_next;

    always_comb begin
        row_sum_next = 11'd0;
        for (int j = 0; j < 8; j++) begin
            row_sum_next = row_sum_next + 11'(row_data[8*j +: 8]);
        end
    end

    assign fill_sum_next = fill_sum + (row_sum_valid ? 14'(row_sum) : 14'd0);

    always_ff @(posedge clk) begin
        row_sum <= row_sum_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_sum_valid <= 1'b0;
            fill_sum <= 14'd0;
            sum_current <= 14'd0;
        end else begin
            row_sum_valid <= row_valid;
            if (block_start) begin
                fill_sum <= 14'd0;
                sum_current <= fill_sum_next;
            end else begin
                fill_sum <= fill_sum_next;
            end
        end
    end

    assign mean_current = 8'((sum_current + 14'd32) >> 6);

endmodule
