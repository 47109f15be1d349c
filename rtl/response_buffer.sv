// Fetch response buffer, 24 words, one clock gate an entry
module response_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [63:0] push_data,
    input  logic        pop,
    output logic        head_valid,
    output logic [63:0] head_data,
    output logic [4:0]  count
);

    localparam int DEPTH = 24;

    logic [4:0] write_pointer;
    logic [4:0] read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            count <= 5'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
            end
            if (push && !pop) begin
                count <= count + 5'd1;
            end else if (pop && !push) begin
                count <= count - 5'd1;
            end
        end
    end

    // Entries
    logic [DEPTH-1:0][63:0] entry;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_pointer == 5'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [63:0] word;

        always_ff @(posedge entry_clk) begin
            word <= push_data;
        end

        assign entry[i] = word;
    end

    assign head_valid = (count != 5'd0);
    assign head_data = entry[read_pointer];

endmodule
