// Port trace of the top for the port identity check, bound into motion_estimator
module port_trace (
    input logic        clk,
    input logic        rst_n,
    input logic        por_n,
    input logic        pix_valid,
    input logic        pix_ready,
    input logic        pix_start,
    input logic [63:0] pix_data,
    input logic        ref_req_valid,
    input logic        ref_req_ready,
    input logic [23:0] ref_req_addr,
    input logic        ref_rsp_valid,
    input logic [63:0] ref_rsp_data,
    input logic        vec_valid,
    input logic        vec_ready,
    input logic        vec_start,
    input logic [31:0] vec_data,
    input logic        ring_clk,
    input logic        ring_rst_n,
    input logic [7:0]  ring_in_data,
    input logic        ring_in_frame,
    input logic [7:0]  ring_out_data,
    input logic        ring_out_frame,
    input logic        scan_en,
    input logic        test_mode,
    input logic [19:0] scan_in,
    input logic [19:0] scan_out
);

    // Values just before each edge, as a register behind the port would take them
    clocking core_edge @(posedge clk);
        input rst_n, por_n, ring_rst_n;
        input pix_ready, ref_req_valid, ref_req_addr, vec_valid, vec_start, vec_data, scan_out;
        input pix_valid, pix_start, pix_data, ref_req_ready, ref_rsp_valid, ref_rsp_data, vec_ready,
              scan_en, test_mode, scan_in;
    endclocking

    clocking ring_edge @(posedge ring_clk);
        input rst_n, por_n, ring_rst_n;
        input ring_out_data, ring_out_frame;
        input ring_in_data, ring_in_frame;
    endclocking

    // Trace file
    string trace_name;
    int trace = 0;

    initial begin
        if (!$value$plusargs("port_trace=%s", trace_name))
            $fatal(1, "port_trace: no +port_trace=FILE given");
        trace = $fopen(trace_name, "w");
        if (trace == 0)
            $fatal(1, "port_trace: cannot write %s", trace_name);
        $fdisplay(trace, "port_trace 1");
        $fdisplay(trace, "clk outputs pix_ready:1 ref_req_valid:1 ref_req_addr:24 vec_valid:1 vec_start:1 vec_data:32 scan_out:20");
        $fdisplay(trace, "clk inputs rst_n:1 por_n:1 pix_valid:1 pix_start:1 pix_data:64 ref_req_ready:1 ref_rsp_valid:1 ref_rsp_data:64 vec_ready:1 scan_en:1 test_mode:1 scan_in:20");
        $fdisplay(trace, "ring_clk outputs ring_out_data:8 ring_out_frame:1");
        $fdisplay(trace, "ring_clk inputs ring_rst_n:1 por_n:1 ring_in_data:8 ring_in_frame:1");
    end

    // Start after the power-on reset
    // Each reset must have been seen low and all three must be high at an
    // edge. The flags follow the pins themselves, so a reset pulse shorter
    // than a clock period still counts.
    bit rst_seen_low = 1'b0;
    bit ring_rst_seen_low = 1'b0;
    bit por_seen_low = 1'b0;

    always @(rst_n or ring_rst_n or por_n) begin
        if (rst_n === 1'b0)
            rst_seen_low = 1'b1;
        if (ring_rst_n === 1'b0)
            ring_rst_seen_low = 1'b1;
        if (por_n === 1'b0)
            por_seen_low = 1'b1;
    end

    function automatic bit released(logic core, logic ring, logic power_on);
        return rst_seen_low && ring_rst_seen_low && por_seen_low &&
               core === 1'b1 && ring === 1'b1 && power_on === 1'b1;
    endfunction

    // Core clock edges
    longint core_cycle = 0;
    longint core_lines = 0;
    bit core_started = 1'b0;

    always @(core_edge) begin
        core_cycle++;
        if (!core_started)
            core_started = released(core_edge.rst_n, core_edge.ring_rst_n, core_edge.por_n);
        if (core_started) begin
            $fdisplay(trace, "clk %0d %b %b %b %b %b %b %b | %b %b %b %b %h %b %b %h %b %b %b %h", core_cycle,
                      core_edge.pix_ready, core_edge.ref_req_valid, core_edge.ref_req_addr,
                      core_edge.vec_valid, core_edge.vec_start, core_edge.vec_data, core_edge.scan_out,
                      core_edge.rst_n, core_edge.por_n, core_edge.pix_valid, core_edge.pix_start,
                      core_edge.pix_data, core_edge.ref_req_ready, core_edge.ref_rsp_valid,
                      core_edge.ref_rsp_data, core_edge.vec_ready, core_edge.scan_en,
                      core_edge.test_mode, core_edge.scan_in);
            core_lines++;
        end
    end

    // Ring clock edges
    longint ring_cycle = 0;
    longint ring_lines = 0;
    bit ring_started = 1'b0;

    always @(ring_edge) begin
        ring_cycle++;
        if (!ring_started)
            ring_started = released(ring_edge.rst_n, ring_edge.ring_rst_n, ring_edge.por_n);
        if (ring_started) begin
            $fdisplay(trace, "ring_clk %0d %b %b | %b %b %h %b", ring_cycle,
                      ring_edge.ring_out_data, ring_edge.ring_out_frame,
                      ring_edge.ring_rst_n, ring_edge.por_n, ring_edge.ring_in_data, ring_edge.ring_in_frame);
            ring_lines++;
        end
    end

    // The closing line tells a whole trace from a cut one
    final begin
        if (trace != 0) begin
            $fdisplay(trace, "end clk %0d ring_clk %0d", core_lines, ring_lines);
            $fclose(trace);
        end
    end

endmodule
