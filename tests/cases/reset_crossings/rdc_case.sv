// Reset-crossing case: a core-reset count loaded into a register that only the power-on reset clears
module rdc_case (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       por_n,
    input  logic       test_mode,
    input  logic       take,
    input  logic [7:0] limit_in,
    output logic [7:0] snapshot,
    output logic       busy_sync
);

    // Resets
    logic core_pin_n;
    logic core_rst_n;
    logic power_on_rst_n;

    assign core_pin_n = rst_n & por_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (core_pin_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_power_on_reset (
        .clk       (clk),
        .rst_in_n  (por_n),
        .test_mode (test_mode),
        .rst_out_n (power_on_rst_n)
    );

    // Power-on side
    logic [7:0] limit;

    always_ff @(posedge clk or negedge power_on_rst_n) begin
        if (!power_on_rst_n) begin
            limit <= 8'hFF;
        end else if (take) begin
            limit <= limit_in;
        end
    end

    // Core side, which may read the power-on register freely
    logic [7:0] count;
    logic       busy;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count <= 8'd0;
            busy <= 1'b0;
        end else begin
            count <= (count == limit) ? 8'd0 : count + 8'd1;
            busy <= count != 8'd0;
        end
    end

    // Back to the power-on side: one bit through a synchronizer, and the count
    // without one, which is the crossing
    bit_sync u_busy_sync (
        .clk   (clk),
        .rst_n (power_on_rst_n),
        .d     (busy),
        .q     (busy_sync)
    );

    always_ff @(posedge clk or negedge power_on_rst_n) begin
        if (!power_on_rst_n) begin
            snapshot <= 8'd0;
        end else if (take) begin
            snapshot <= count;
        end
    end

endmodule
