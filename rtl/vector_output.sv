// Two-entry vector output queue, head entry drives the ports
module vector_output (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        push_start,
    input  logic        push_last,
    output logic [1:0]  held,
    output logic        frame_done,

    output logic        vec_valid,
    input  logic        vec_ready,
    output logic        vec_start,
    output logic [31:0] vec_data
);

    logic        second_valid;
    logic [31:0] second_data;
    logic        second_start;
    logic        second_last;
    logic        head_last;
    logic        pop;

    assign pop = vec_valid && vec_ready;
    assign held = {1'b0, vec_valid} + {1'b0, second_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_valid <= 1'b0;
            vec_start <= 1'b0;
            vec_data <= 32'd0;
            head_last <= 1'b0;
            second_valid <= 1'b0;
            second_data <= 32'd0;
            second_start <= 1'b0;
            second_last <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            frame_done <= pop && head_last;

            // Head entry
            if (pop || !vec_valid) begin
                if (second_valid) begin
                    vec_valid <= 1'b1;
                    vec_data <= second_data;
                    vec_start <= second_start;
                    head_last <= second_last;
                end else begin
                    vec_valid <= push;
                    vec_data <= push_data;
                    vec_start <= push && push_start;
                    head_last <= push && push_last;
                end
            end

            // Second entry
            if (push && vec_valid && !pop) begin
                second_valid <= 1'b1;
                second_data <= push_data;
                second_start <= push_start;
                second_last <= push_last;
            end else if (push && second_valid) begin
                second_valid <= 1'b1;
                second_data <= push_data;
                second_start <= push_start;
                second_last <= push_last;
            end else if (pop || !vec_valid) begin
                second_valid <= 1'b0;
            end
        end
    end

endmodule
