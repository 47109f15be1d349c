// Core side of the register ring: the register set that frames run on, and the commit
// and BIST start handshakes. Each handshake is four-phase over bit_sync, and its data is
// held stable by the sender while the request or acknowledge is high.
module core_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        power_on_rst_n,

    input  logic        frame_start,
    input  logic        core_idle,

    input  logic        commit_request,
    output logic        commit_acknowledge,
    input  logic [15:0] held_frame_size,
    input  logic [23:0] held_ref_base,
    input  logic [15:0] held_ref_stride,
    input  logic [23:0] held_field_base,
    input  logic [15:0] held_field_stride,
    input  logic [7:0]  held_cost_weights,

    input  logic        bist_request,
    output logic        bist_acknowledge,
    output logic        bist_refused,
    output logic        bist_start,

    output logic [7:0]  frame_width,
    output logic [7:0]  frame_height,
    output logic [23:0] ref_base,
    output logic [15:0] ref_stride,
    output logic [23:0] field_base,
    output logic [15:0] field_stride,
    output logic [3:0]  sad_weight,
    output logic [3:0]  census_weight
);

    // Synchronized requests
    logic commit_request_sync;
    logic bist_request_sync;

    bit_sync u_commit_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_request),
        .q     (commit_request_sync)
    );

    bit_sync u_bist_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_request),
        .q     (bist_request_sync)
    );

    // Commit: the whole held copy is taken at a frame start
    logic take;

    assign take = frame_start && commit_request_sync && !commit_acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_acknowledge <= 1'b0;
        end else if (take) begin
            commit_acknowledge <= 1'b1;
        end else if (!commit_request_sync) begin
            commit_acknowledge <= 1'b0;
        end
    end

    // Register set, cleared only by the power-on reset
    always_ff @(posedge clk or negedge power_on_rst_n) begin
        if (!power_on_rst_n) begin
            frame_width <= 8'hF0;
            frame_height <= 8'h87;
            ref_base <= 24'd0;
            ref_stride <= 16'd240;
            field_base <= 24'd0;
            field_stride <= 16'd120;
            sad_weight <= 4'd1;
            census_weight <= 4'd8;
        end else if (take) begin
            frame_width <= held_frame_size[7:0];
            frame_height <= held_frame_size[15:8];
            ref_base <= held_ref_base;
            ref_stride <= held_ref_stride;
            field_base <= held_field_base;
            field_stride <= held_field_stride;
            sad_weight <= held_cost_weights[3:0];
            census_weight <= held_cost_weights[7:4];
        end
    end

    // BIST start: accepted only while idle, and never in the cycle a frame starts
    logic bist_new;

    assign bist_new = bist_request_sync && !bist_acknowledge;
    assign bist_start = bist_new && core_idle && !frame_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_acknowledge <= 1'b0;
            bist_refused <= 1'b0;
        end else if (bist_new) begin
            bist_acknowledge <= 1'b1;
            bist_refused <= !bist_start;
        end else if (!bist_request_sync) begin
            bist_acknowledge <= 1'b0;
        end
    end

endmodule
