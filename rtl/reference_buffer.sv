// Aligned reference rows of one candidate with their current rows, for pass 2
module reference_buffer (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic [2:0]  write_row,
    input  logic [63:0] write_reference,
    input  logic [63:0] write_current,
    input  logic [2:0]  read_row,
    output logic [63:0] read_reference,
    output logic [63:0] read_current
);

    logic [7:0][63:0] reference_rows;
    logic [7:0][63:0] current_rows;

    // Pass 2 of a candidate reads row r six cycles before the next candidate's pass 1 rewrites it
    for (genvar i = 0; i < 8; i++) begin : gen_row
        logic row_enable;
        logic row_clk;

        assign row_enable = write_valid && (write_row == 3'(i));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (row_enable),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        logic [63:0] reference_value;
        logic [63:0] current_value;

        always_ff @(posedge row_clk) begin
            reference_value <= write_reference;
            current_value <= write_current;
        end

        assign reference_rows[i] = reference_value;
        assign current_rows[i] = current_value;
    end

    assign read_reference = reference_rows[read_row];
    assign read_current = current_rows[read_row];

endmodule
