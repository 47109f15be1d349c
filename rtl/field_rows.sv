// Field row memories: the previous frame's vectors of the current block row (filled by the
// window loader) and the winners of the row above (overwritten by this row's winners).
// After a core reset and after BIST both are cleared for 256 cycles. Every read lands in a
// capture register at the macro pins, two cycles after the read.
module field_rows (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              clear_start,
    output logic              clear_busy,

    input  logic              previous_write,
    input  logic [7:0]        previous_write_addr,
    input  logic [31:0]       previous_write_data,
    input  logic              previous_read,
    input  logic [7:0]        previous_read_addr,
    output logic [10:0]       previous_vector,

    input  logic              current_write,
    input  logic [7:0]        current_write_addr,
    input  logic [31:0]       current_write_data,
    input  logic              current_read,
    input  logic [7:0]        current_read_addr,
    output logic [10:0]       current_vector,

    input  logic              bist_enable,
    input  logic              bist_write,
    input  logic              bist_read,
    input  logic [7:0]        bist_addr,
    input  logic [31:0]       bist_write_data,
    output logic [1:0][31:0]  bist_read_data
);

    // Clear sequence, armed by reset
    logic       clearing;
    logic [7:0] clear_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clear_start) begin
            clearing <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clearing) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255) begin
                clearing <= 1'b0;
            end
        end
    end

    assign clear_busy = clearing;

    // Macro inputs
    logic        previous_enable;
    logic        previous_write_enable;
    logic [7:0]  previous_addr;
    logic [31:0] previous_data_in;
    logic        current_enable;
    logic        current_write_enable;
    logic [7:0]  current_addr;
    logic [31:0] current_data_in;

    always_comb begin
        if (clearing) begin
            previous_enable = 1'b1;
            previous_write_enable = 1'b1;
            previous_addr = clear_addr;
            previous_data_in = 32'd0;
        end else if (previous_write) begin
            previous_enable = 1'b1;
            previous_write_enable = 1'b1;
            previous_addr = previous_write_addr;
            previous_data_in = previous_write_data;
        end else begin
            previous_enable = previous_read;
            previous_write_enable = 1'b0;
            previous_addr = previous_read_addr;
            previous_data_in = previous_write_data;
        end
    end

    always_comb begin
        if (clearing) begin
            current_enable = 1'b1;
            current_write_enable = 1'b1;
            current_addr = clear_addr;
            current_data_in = 32'd0;
        end else if (current_write) begin
            current_enable = 1'b1;
            current_write_enable = 1'b1;
            current_addr = current_write_addr;
            current_data_in = current_write_data;
        end else begin
            current_enable = current_read;
            current_write_enable = 1'b0;
            current_addr = current_read_addr;
            current_data_in = current_write_data;
        end
    end

    // Macros
    logic [31:0] previous_macro_data;
    logic [31:0] current_macro_data;

    sram_256x32 u_field_previous (
        .clk             (clk),
        .enable          (previous_enable),
        .write           (previous_write_enable),
        .addr            (previous_addr),
        .write_data      (previous_data_in),
        .read_data       (previous_macro_data),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    sram_256x32 u_field_current (
        .clk             (clk),
        .enable          (current_enable),
        .write           (current_write_enable),
        .addr            (current_addr),
        .write_data      (current_data_in),
        .read_data       (current_macro_data),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data)
    );

    // Capture registers at the macro pins
    logic [31:0] previous_data;
    logic [31:0] current_data;

    always_ff @(posedge clk) begin
        previous_data <= previous_macro_data;
        current_data <= current_macro_data;
    end

    assign previous_vector = previous_data[10:0];
    assign current_vector = current_data[10:0];
    assign bist_read_data[0] = previous_data;
    assign bist_read_data[1] = current_data;

endmodule
