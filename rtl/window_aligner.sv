// Byte rotate of a bank word pair into one aligned reference row
module window_aligner (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [1:0][63:0] capture_data,
    input  logic             capture_valid,
    input  logic [1:0]       capture_slot,
    input  logic [2:0]       capture_row,
    input  logic [2:0]       capture_shift,
    input  logic             capture_swap,
    output logic [63:0]      aligned_data,
    output logic             aligned_valid,
    output logic [1:0]       aligned_slot,
    output logic [2:0]       aligned_row
);

    logic [127:0] pair;
    logic [63:0]  rotated;

    // Word x in the low half, word x + 1 in the high half
    assign pair = capture_swap ? {capture_data[0], capture_data[1]} : {capture_data[1], capture_data[0]};
    assign rotated = 64'(pair >> {capture_shift, 3'b000});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
        end else begin
            aligned_valid <= capture_valid;
        end
    end

    always_ff @(posedge clk) begin
        aligned_data <= rotated;
        aligned_slot <= capture_slot;
        aligned_row <= capture_row;
    end

endmodule
