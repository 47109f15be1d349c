// March C- controller for up to a few 256-word memories driven in parallel.
// Elements run up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), one
// operation a cycle from registered outputs. Every read is compared two cycles later,
// after the capture register at the memory pins, and a mismatch sets that memory's fail bit.
module march_bist #(
    parameter int DATA_BITS = 64,
    parameter int MEMORIES = 2
) (
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               start,
    output logic                               busy,
    output logic                               done,
    output logic [MEMORIES-1:0]                fail,
    output logic                               bist_enable,
    output logic                               bist_write,
    output logic                               bist_read,
    output logic [7:0]                         bist_addr,
    output logic [DATA_BITS-1:0]               bist_write_data,
    input  logic [MEMORIES-1:0][DATA_BITS-1:0] read_data
);

    // Sequencer state
    logic       issuing;
    logic [2:0] element;
    logic [7:0] address;
    logic       phase;

    logic       paired;
    logic       descending;
    logic       write_op;
    logic       write_ones;
    logic       expect_ones;
    logic       element_end;
    logic       last_op;

    assign paired = (element != 3'd0) && (element != 3'd5);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign write_op = (element == 3'd0) || (paired && phase);
    assign write_ones = (element == 3'd1) || (element == 3'd3);
    assign expect_ones = (element == 3'd2) || (element == 3'd4);
    assign element_end = descending ? (address == 8'd0) : (address == 8'd255);
    assign last_op = (element == 3'd5) && element_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            phase <= 1'b0;
        end else if (start) begin
            issuing <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            phase <= 1'b0;
        end else if (issuing) begin
            if (paired && !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (last_op) begin
                    issuing <= 1'b0;
                end else if (element_end) begin
                    element <= element + 3'd1;
                    address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                end else if (descending) begin
                    address <= address - 8'd1;
                end else begin
                    address <= address + 8'd1;
                end
            end
        end
    end

    // Memory port registers
    logic read_expect;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_addr <= 8'd0;
            bist_write_data <= '0;
            read_expect <= 1'b0;
        end else begin
            bist_write <= issuing && !start && write_op;
            bist_read <= issuing && !start && !write_op;
            bist_addr <= address;
            bist_write_data <= {DATA_BITS{write_ones}};
            read_expect <= expect_ones;
        end
    end

    // Read compare, two cycles behind the read
    logic check_pending;
    logic check_valid;
    logic check_pending_ones;
    logic check_ones;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_pending <= 1'b0;
            check_valid <= 1'b0;
            check_pending_ones <= 1'b0;
            check_ones <= 1'b0;
        end else begin
            check_pending <= bist_read;
            check_valid <= check_pending;
            check_pending_ones <= read_expect;
            check_ones <= check_pending_ones;
        end
    end

    // Run control: busy and the BIST enable stay high until the last compare
    logic [1:0] drain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            fail <= '0;
            bist_enable <= 1'b0;
            drain <= 2'd0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            fail <= '0;
            bist_enable <= 1'b1;
            drain <= 2'd0;
        end else if (busy) begin
            for (int m = 0; m < MEMORIES; m++) begin
                if (check_valid && (read_data[m] != {DATA_BITS{check_ones}})) begin
                    fail[m] <= 1'b1;
                end
            end
            if (!issuing) begin
                drain <= drain + 2'd1;
                if (drain == 2'd3) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    bist_enable <= 1'b0;
                end
            end
        end
    end

endmodule
