// Register ring node 1 on ring_clk. Frames pass with one cycle of delay, a read replaces
// bytes 2 to 5 with the value taken as byte 1 arrives, and a write lands as byte 5
// arrives. COMMIT copies the register set into the held copy, which the core reads and
// which stays unchanged while the commit is pending. Core status comes in through
// synchronizers, and the BIST result and frame count are captured under them.
module ring_slave (
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        power_on_rst_n,
    input  logic        scan_en,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    output logic        commit_request,
    input  logic        commit_acknowledge,
    output logic [15:0] held_frame_size,
    output logic [23:0] held_ref_base,
    output logic [15:0] held_ref_stride,
    output logic [23:0] held_field_base,
    output logic [15:0] held_field_stride,
    output logic [7:0]  held_cost_weights,

    output logic        bist_request,
    input  logic        bist_acknowledge,
    input  logic        bist_refused,

    input  logic        core_frame_busy,
    input  logic        core_bist_running,
    input  logic        core_bist_done,
    input  logic        core_bist_failed,
    input  logic [7:0]  core_bist_result,

    input  logic [15:0] core_frame_count,
    input  logic        core_frame_toggle
);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
    localparam logic [7:0] ADDRESS_STATUS = 8'h08;
    localparam logic [7:0] ADDRESS_FRAME_SIZE = 8'h0C;
    localparam logic [7:0] ADDRESS_REF_BASE = 8'h10;
    localparam logic [7:0] ADDRESS_REF_STRIDE = 8'h14;
    localparam logic [7:0] ADDRESS_FIELD_BASE = 8'h18;
    localparam logic [7:0] ADDRESS_FIELD_STRIDE = 8'h1C;
    localparam logic [7:0] ADDRESS_COST_WEIGHTS = 8'h20;
    localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h24;
    localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h28;

    // Synchronizers from the core
    logic commit_acknowledge_sync;
    logic bist_acknowledge_sync;
    logic frame_busy_sync;
    logic bist_running_sync;
    logic bist_done_sync;
    logic bist_failed_sync;
    logic frame_toggle_sync;

    bit_sync u_commit_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (commit_acknowledge),
        .q     (commit_acknowledge_sync)
    );

    bit_sync u_bist_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (bist_acknowledge),
        .q     (bist_acknowledge_sync)
    );

    // The busy bit and the frame toggle keep their synchronized values over a
    // ring reset, so that the count is never taken while the core may change it
    bit_sync u_busy_sync (
        .clk   (ring_clk),
        .rst_n (power_on_rst_n),
        .d     (core_frame_busy),
        .q     (frame_busy_sync)
    );

    bit_sync u_running_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (core_bist_running),
        .q     (bist_running_sync)
    );

    bit_sync u_done_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (core_bist_done),
        .q     (bist_done_sync)
    );

    bit_sync u_failed_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (core_bist_failed),
        .q     (bist_failed_sync)
    );

    bit_sync u_frame_toggle_sync (
        .clk   (ring_clk),
        .rst_n (power_on_rst_n),
        .d     (core_frame_toggle),
        .q     (frame_toggle_sync)
    );

    // Frame parsing
    logic [2:0]  byte_index;
    logic        for_node;
    logic        read_frame;
    logic        write_frame;
    logic [7:0]  address;
    logic [23:0] write_bytes;
    logic [31:0] read_bytes;
    logic        header_match;
    logic        write_now;
    logic [23:0] write_value;

    assign header_match = !ring_in_data[7] && (ring_in_data[4:0] == 5'd1)
                          && ((ring_in_data[6:5] == 2'd1) || (ring_in_data[6:5] == 2'd2));
    assign write_now = ring_in_frame && for_node && write_frame && (byte_index == 3'd5);
    assign write_value = write_bytes;

    // Register set and status
    logic [15:0] frame_size;
    logic [23:0] ref_base;
    logic [15:0] ref_stride;
    logic [23:0] field_base;
    logic [15:0] field_stride;
    logic [7:0]  cost_weights;
    logic        commit_pending;
    logic        bist_start_refused;
    logic [4:1]  status_bits;
    logic [7:0]  bist_result;
    logic [15:0] frame_count;
    logic        frame_toggle_seen;

    // Register read, taken as byte 1 arrives
    logic [31:0] read_value;

    always_comb begin
        case (ring_in_data)
            ADDRESS_ID: read_value = 32'h4D450001;
            ADDRESS_STATUS: read_value = {23'd0, bist_start_refused, 3'd0, status_bits, commit_pending};
            ADDRESS_FRAME_SIZE: read_value = {16'd0, frame_size};
            ADDRESS_REF_BASE: read_value = {8'd0, ref_base};
            ADDRESS_REF_STRIDE: read_value = {16'd0, ref_stride};
            ADDRESS_FIELD_BASE: read_value = {8'd0, field_base};
            ADDRESS_FIELD_STRIDE: read_value = {16'd0, field_stride};
            ADDRESS_COST_WEIGHTS: read_value = {20'd0, cost_weights[7:4], 4'd0, cost_weights[3:0]};
            ADDRESS_BIST_RESULT: read_value = {24'd0, bist_result};
            ADDRESS_FRAME_COUNT: read_value = {16'd0, frame_count};
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_index <= 3'd0;
            for_node <= 1'b0;
            read_frame <= 1'b0;
            write_frame <= 1'b0;
            address <= 8'd0;
            write_bytes <= 24'd0;
            read_bytes <= 32'd0;
            ring_out_data <= 8'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_frame <= ring_in_frame;
            ring_out_data <= ring_in_data;
            if (!ring_in_frame) begin
                byte_index <= 3'd0;
            end else begin
                if (byte_index != 3'd6) begin
                    byte_index <= byte_index + 3'd1;
                end
                case (byte_index)
                    3'd0: begin
                        for_node <= header_match;
                        read_frame <= ring_in_data[6:5] == 2'd2;
                        write_frame <= ring_in_data[6:5] == 2'd1;
                        if (header_match) begin
                            ring_out_data <= ring_in_data | 8'h80;
                        end
                    end
                    3'd1: begin
                        address <= ring_in_data;
                        read_bytes <= read_value;
                    end
                    3'd2, 3'd3, 3'd4, 3'd5: begin
                        if (for_node && read_frame) begin
                            ring_out_data <= read_bytes[7:0];
                            read_bytes <= {8'd0, read_bytes[31:8]};
                        end
                        write_bytes <= {ring_in_data, write_bytes[23:8]};
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Register set behind its own clock gate
    logic set_write;
    logic set_clk;

    assign set_write = write_now && (address >= ADDRESS_FRAME_SIZE)
                       && (address <= ADDRESS_COST_WEIGHTS);

    // The gate also opens in reset, so that the reset value is applied on a
    // clock edge too and not only on the reset's own falling edge
    clock_gate u_set_gate (
        .clk         (ring_clk),
        .enable      (set_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_size <= 16'h87F0;
            ref_base <= 24'd0;
            ref_stride <= 16'd240;
            field_base <= 24'd0;
            field_stride <= 16'd120;
            cost_weights <= 8'h81;
        end else if (set_write) begin
            case (address)
                ADDRESS_FRAME_SIZE: frame_size <= write_value[15:0];
                ADDRESS_REF_BASE: ref_base <= write_value[23:0];
                ADDRESS_REF_STRIDE: ref_stride <= write_value[15:0];
                ADDRESS_FIELD_BASE: field_base <= write_value[23:0];
                ADDRESS_FIELD_STRIDE: field_stride <= write_value[15:0];
                ADDRESS_COST_WEIGHTS: cost_weights <= {write_value[11:8], write_value[3:0]};
                default: begin
                end
            endcase
        end
    end

    // Commit: the held copy is loaded once and kept while the commit is pending. Only the
    // power-on reset clears it, because a frame start just after a ring reset may still
    // take it.
    logic commit_write;
    logic held_load;
    logic held_clk;

    assign commit_write = write_now && (address == ADDRESS_CONTROL) && write_value[0];
    assign held_load = commit_write && !commit_pending;

    clock_gate u_held_gate (
        .clk         (ring_clk),
        .enable      (held_load || !power_on_rst_n),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge power_on_rst_n) begin
        if (!power_on_rst_n) begin
            held_frame_size <= 16'h87F0;
            held_ref_base <= 24'd0;
            held_ref_stride <= 16'd240;
            held_field_base <= 24'd0;
            held_field_stride <= 16'd120;
            held_cost_weights <= 8'h81;
        end else if (held_load) begin
            held_frame_size <= frame_size;
            held_ref_base <= ref_base;
            held_ref_stride <= ref_stride;
            held_field_base <= field_base;
            held_field_stride <= field_stride;
            held_cost_weights <= cost_weights;
        end
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
            commit_request <= 1'b0;
        end else if (held_load) begin
            commit_pending <= 1'b1;
        end else if (commit_request && commit_acknowledge_sync) begin
            commit_pending <= 1'b0;
            commit_request <= 1'b0;
        end else if (commit_pending && !commit_acknowledge_sync) begin
            commit_request <= 1'b1;
        end
    end

    // BIST start and the sticky refusal
    logic bist_write;
    logic status_clear;

    assign bist_write = write_now && (address == ADDRESS_CONTROL) && write_value[1];
    assign status_clear = write_now && (address == ADDRESS_STATUS) && write_value[8];

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_request <= 1'b0;
            bist_start_refused <= 1'b0;
        end else begin
            if (bist_request && bist_acknowledge_sync) begin
                bist_request <= 1'b0;
            end else if (bist_write && !bist_request && !bist_acknowledge_sync) begin
                bist_request <= 1'b1;
            end

            if (status_clear) begin
                bist_start_refused <= 1'b0;
            end else if (bist_write && (bist_request || bist_acknowledge_sync)) begin
                bist_start_refused <= 1'b1;
            end else if (bist_request && bist_acknowledge_sync && bist_refused) begin
                bist_start_refused <= 1'b1;
            end
        end
    end

    // Status one stage behind the synchronizers, so that BIST_RESULT and FRAME_COUNT are
    // captured no later than the status bits that vouch for them. The core changes its
    // frame count only in the cycle in which its busy bit falls, and flips its toggle in
    // the same cycle, and its BIST result only while done is low. Frames can follow each
    // other too closely for the synchronized busy bit to fall, so the count is also
    // loaded once the toggle's change has come through, a whole frame before it can
    // change again.
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_bits <= 4'd0;
            bist_result <= 8'd0;
            frame_count <= 16'd0;
            frame_toggle_seen <= 1'b0;
        end else begin
            status_bits <= {bist_failed_sync, bist_done_sync, bist_running_sync, frame_busy_sync};
            frame_toggle_seen <= frame_toggle_sync;
            if (bist_done_sync) begin
                bist_result <= core_bist_result;
            end
            if (!frame_busy_sync || frame_toggle_sync != frame_toggle_seen) begin
                frame_count <= core_frame_count;
            end
        end
    end

endmodule
