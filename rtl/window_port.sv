// Window bank port: window writes and scheduled reads share one set of bank input registers
module window_port (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              write_valid,
    input  logic              write_bank,
    input  logic [7:0]        write_addr,
    input  logic [63:0]       write_data,

    input  logic              read_valid,
    input  logic [1:0]        read_slot,
    input  logic [2:0]        read_row,
    input  logic [3:0]        read_block_x,
    input  logic [5:0]        read_dx,
    input  logic [4:0]        read_dy,

    output logic [1:0]        bank_enable,
    output logic [1:0]        bank_write,
    output logic [1:0][7:0]   bank_addr,
    output logic [63:0]       bank_write_data,
    input  logic [1:0][63:0]  bank_read_data,

    output logic [1:0][63:0]  capture_data,
    output logic              capture_valid,
    output logic [1:0]        capture_slot,
    output logic [2:0]        capture_row,
    output logic [2:0]        capture_shift,
    output logic              capture_swap
);

    // Read address of the word pair
    logic [4:0] line;
    logic [3:0] word_low;
    logic [2:0] pair_high;
    logic [7:0] addr_low;
    logic [7:0] addr_high;
    logic       swap;

    assign line = {2'b00, read_row} + read_dy + 5'd8;
    assign word_low = read_block_x + {read_dx[5], read_dx[5:3]};
    assign pair_high = word_low[3:1] + {2'b00, word_low[0]};
    assign addr_low = {line, word_low[3:1]};
    assign addr_high = {line, pair_high};
    assign swap = word_low[0] ^ line[0];

    // Bank input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 2'b00;
            bank_write <= 2'b00;
        end else if (read_valid) begin
            bank_enable <= 2'b11;
            bank_write <= 2'b00;
        end else if (write_valid) begin
            bank_enable <= {write_bank, ~write_bank};
            bank_write <= {write_bank, ~write_bank};
        end else begin
            bank_enable <= 2'b00;
            bank_write <= 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            bank_addr[0] <= swap ? addr_high : addr_low;
            bank_addr[1] <= swap ? addr_low : addr_high;
        end else if (write_valid) begin
            bank_addr[0] <= write_addr;
            bank_addr[1] <= write_addr;
        end
        if (write_valid) begin
            bank_write_data <= write_data;
        end
    end

    // Read tags, aligned with the bank access, the macro output and the capture
    logic       access_valid;
    logic [1:0] access_slot;
    logic [2:0] access_row;
    logic [2:0] access_shift;
    logic       access_swap;
    logic       output_valid;
    logic [1:0] output_slot;
    logic [2:0] output_row;
    logic [2:0] output_shift;
    logic       output_swap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            output_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            access_valid <= read_valid;
            output_valid <= access_valid;
            capture_valid <= output_valid;
        end
    end

    always_ff @(posedge clk) begin
        access_slot <= read_slot;
        access_row <= read_row;
        access_shift <= read_dx[2:0];
        access_swap <= swap;
        output_slot <= access_slot;
        output_row <= access_row;
        output_shift <= access_shift;
        output_swap <= access_swap;
        capture_slot <= output_slot;
        capture_row <= output_row;
        capture_shift <= output_shift;
        capture_swap <= output_swap;
    end

    // Capture registers, placed at the macro outputs with nothing in front
    always_ff @(posedge clk) begin
        capture_data <= bank_read_data;
    end

endmodule
