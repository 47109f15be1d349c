// Memory BIST of the four top SRAMs and the partitions' window banks. One start pulse runs
// both top controllers and, through the broadcast stages, every partition. A partition's
// done level from an earlier run can still be in flight after the start, so each unit
// counts as finished only once its done has been seen low and then high again.
module top_bist (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                start,
    output logic                running,
    output logic                finished,
    output logic                done,
    output logic                failed,
    output logic [7:0]          result,

    output logic                partition_start,
    input  logic [3:0]          partition_done,
    input  logic [3:0]          partition_fail,

    output logic                block_enable,
    output logic                block_write,
    output logic                block_read,
    output logic [7:0]          block_addr,
    output logic [63:0]         block_write_data,
    input  logic [1:0][63:0]    block_read_data,

    output logic                field_enable,
    output logic                field_write,
    output logic                field_read,
    output logic [7:0]          field_addr,
    output logic [31:0]         field_write_data,
    input  logic [1:0][31:0]    field_read_data
);

    // Controllers for the top SRAMs
    logic       block_busy;
    logic       block_done;
    logic [1:0] block_fail;
    logic       field_busy;
    logic       field_done;
    logic [1:0] field_fail;

    march_bist #(
        .DATA_BITS (64),
        .MEMORIES  (2)
    ) u_block_bist (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (start),
        .busy            (block_busy),
        .done            (block_done),
        .fail            (block_fail),
        .bist_enable     (block_enable),
        .bist_write      (block_write),
        .bist_read       (block_read),
        .bist_addr       (block_addr),
        .bist_write_data (block_write_data),
        .read_data       (block_read_data)
    );

    march_bist #(
        .DATA_BITS (32),
        .MEMORIES  (2)
    ) u_field_bist (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (start),
        .busy            (field_busy),
        .done            (field_done),
        .fail            (field_fail),
        .bist_enable     (field_enable),
        .bist_write      (field_write),
        .bist_read       (field_read),
        .bist_addr       (field_addr),
        .bist_write_data (field_write_data),
        .read_data       (field_read_data)
    );

    // Completion of all six controllers
    logic [5:0] unit_done;
    logic [5:0] seen_low;
    logic [5:0] complete;
    logic       enable_any;
    logic       enable_delayed;
    logic       all_complete;

    assign unit_done = {partition_done, field_done, block_done};
    assign complete = seen_low & unit_done;
    assign enable_any = block_enable || field_enable;
    assign all_complete = (&complete) && !block_busy && !field_busy && !enable_any
                          && !enable_delayed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            finished <= 1'b0;
            seen_low <= 6'd0;
            enable_delayed <= 1'b0;
            partition_start <= 1'b0;
        end else begin
            partition_start <= start;
            enable_delayed <= enable_any;
            finished <= 1'b0;
            if (start) begin
                running <= 1'b1;
                seen_low <= 6'd0;
            end else if (running) begin
                seen_low <= seen_low | ~unit_done;
                if (all_complete) begin
                    running <= 1'b0;
                    finished <= 1'b1;
                end
            end
        end
    end

    // Results, held until the next start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            failed <= 1'b0;
            result <= 8'd0;
        end else if (start) begin
            done <= 1'b0;
            failed <= 1'b0;
        end else if (running && all_complete) begin
            done <= 1'b1;
            failed <= (|field_fail) || (|block_fail) || (|partition_fail);
            result <= {partition_fail, field_fail[1], field_fail[0], block_fail};
        end
    end

endmodule
