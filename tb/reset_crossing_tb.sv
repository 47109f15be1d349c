// Ring frames and commits across a ring or power-on reset, and BIST_RESULT against STATUS across a core reset
`timescale 1ns/1ps

module reset_crossing_tb;

  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_REF_STRIDE = 8'h14;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h24;

  localparam realtime RING_HALF_PERIOD = 25.0;

  // Inputs change 1 ns after the clock edge, so that no flop behind a clock
  // gate takes a new value on the edge itself in a two-state simulator.
  localparam realtime DRIVE_DELAY = 1.0;

  // The field-row clear after a core reset takes 256 cycles, or 1,024 where
  // the field rows are 512 words deep. We wait for the longer one on every
  // product rather than tell them apart.
  localparam int CLEAR_WAIT = 1100;

  localparam int SRAM_SITES = 12;
  localparam int FAULT_SITE = 0;
  localparam logic [31:0] FAULT_RESULT = 32'h0000_0001;
  localparam int OFFSETS = 4;

  // clocks
  real period_ns = 7.272;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // device under test
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic por_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic pix_start = 1'b0;
  logic [63:0] pix_data = '0;
  logic ref_req_valid;
  logic ref_req_ready = 1'b0;
  logic [23:0] ref_req_addr;
  logic ref_rsp_valid = 1'b0;
  logic [63:0] ref_rsp_data = '0;
  logic vec_valid;
  logic vec_ready = 1'b0;
  logic vec_start;
  logic [31:0] vec_data;

  motion_estimator dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_start(pix_start),
    .pix_data(pix_data),
    .ref_req_valid(ref_req_valid),
    .ref_req_ready(ref_req_ready),
    .ref_req_addr(ref_req_addr),
    .ref_rsp_valid(ref_rsp_valid),
    .ref_rsp_data(ref_rsp_data),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_start(vec_start),
    .vec_data(vec_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'h0),
    .scan_out()
  );

  // error reporting
  string test_name = "";
  int errors = 0;
  int checks = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit good, string message);
    checks++;
    if (!good)
      report_error(message);
  endfunction

  function automatic string bytes_text(logic [7:0] bytes [$]);
    string text = "";
    foreach (bytes[i])
      text = {text, $sformatf(" %02h", bytes[i])};
    return (bytes.size() == 0) ? " none" : text;
  endfunction

  // Power-on: all three resets fall together
  initial begin
    #1.0;
    rst_n = 1'b0;
    por_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  task automatic power_on();
    wait (!rst_n && !ring_rst_n && !por_n);
    repeat (8) @(posedge clk);
    #(period_ns * 0.37);
    por_n = 1'b1;
    rst_n = 1'b1;
    @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (CLEAR_WAIT) @(posedge clk);
  endtask

  // ring monitor
  logic [7:0] ring_returned [$];

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1)
      ring_returned.push_back(ring_out_data);
    if (!ring_rst_n && por_n && ring_out_frame !== 1'b0)
      report_error($sformatf("ring_out_frame %b while ring_rst_n is low", ring_out_frame));
    if (!por_n && ring_rst_n && ring_out_frame !== 1'b0)
      report_error($sformatf("ring_out_frame %b while por_n is low", ring_out_frame));
  end

  // ring master
  // Byte i is driven after the (i + 1)th ring edge from the call and sampled
  // at the next one.
  task automatic drive_frame(logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Returns the bytes that left with ring_out_frame high, up to the edge at
  // which the node's output shows the frame's end
  task automatic ring_transfer(logic [7:0] sent [$], output logic [7:0] returned [$]);
    ring_returned.delete();
    drive_frame(sent);
    repeat (2) @(posedge ring_clk);
    returned = ring_returned;
  endtask

  function automatic void frame_bytes(logic [7:0] head, logic [7:0] address, logic [31:0] data,
                                      output logic [7:0] bytes [$]);
    bytes = '{head, address, data[7:0], data[15:8], data[23:16], data[31:24]};
  endfunction

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [7:0] sent [$];
    logic [7:0] returned [$];
    frame_bytes(8'h21, address, data, sent);
    ring_transfer(sent, returned);
    sent[0] = 8'hA1;
    check(returned == sent, $sformatf("write of %02h: sent%s, returned%s", address, bytes_text(sent),
                                      bytes_text(returned)));
  endtask

  function automatic logic [31:0] read_data(logic [7:0] bytes [$]);
    return (bytes.size() == 6) ? {bytes[5], bytes[4], bytes[3], bytes[2]} : 32'hxxxx_xxxx;
  endfunction

  function automatic void check_read(logic [7:0] address, logic [7:0] returned [$]);
    check(returned.size() == 6 && returned[0] === 8'hC1 && returned[1] === address,
          $sformatf("read of %02h returned%s", address, bytes_text(returned)));
  endfunction

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    logic [7:0] sent [$];
    logic [7:0] returned [$];
    frame_bytes(8'h41, address, 32'h0, sent);
    ring_transfer(sent, returned);
    check_read(address, returned);
    data = read_data(returned);
  endtask

  // ring reset crossings
  task automatic ring_reset_fall();
    @(posedge ring_clk);
    #12.0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
  endtask

  // Sends a frame while ring_rst_n is low and raises it so that byte
  // first_out is the first byte that the node samples out of reset. The
  // synchronizer takes the pin at the first ring edge after it rises and
  // drives the node's reset high at the second, where the node itself is
  // still held, so the node acts from the third edge on. The pin therefore
  // rises half a ring cycle after the edge that drives byte first_out - 2.
  // The frame is driven after a lead of two edges so that first_out can be
  // 0 too. The tail bytes that come back are returned.
  task automatic frame_across_reset(logic [7:0] sent [$], int first_out, output logic [7:0] returned [$]);
    if (ring_rst_n !== 1'b0)
      report_error("frame_across_reset called out of ring reset");
    ring_returned.delete();
    fork
      begin
        repeat (2) @(posedge ring_clk);
        drive_frame(sent);
      end
      begin
        repeat (first_out + 1) @(posedge ring_clk);
        #(RING_HALF_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge ring_clk);
    returned = ring_returned;
    repeat (2) @(posedge ring_clk);
  endtask

  // A frame that began in ring reset: no tail byte may leave with
  // ring_out_frame high
  task automatic frame_begun_in_reset(string name, logic [7:0] sent [$], int first_out);
    logic [7:0] returned [$];
    ring_reset_fall();
    frame_across_reset(sent, first_out, returned);
    $display("%s, byte %0d first out of reset: sent%s, returned%s", name, first_out, bytes_text(sent),
             bytes_text(returned));
    check(returned.size() == 0,
          $sformatf("%s began in ring reset, byte %0d first out of reset: %0d tail bytes left with ring_out_frame high:%s",
                    name, first_out, returned.size(), bytes_text(returned)));
  endtask

  // power-on reset crossings
  task automatic por_fall();
    @(posedge ring_clk);
    #12.0;
    por_n = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
  endtask

  // Sends a frame while por_n and rst_n are low, ring_rst_n staying high, and
  // raises both so that byte first_out is the first byte that the node
  // samples out of reset. por_n reaches the node through the same two stages
  // as ring_rst_n, so both pins rise on the timing of frame_across_reset:
  // half a ring cycle after the edge that drives byte first_out - 2, which is
  // half a cycle before byte first_out - 2 is sampled. The core's field-row
  // clear is waited out before the tail bytes that came back are returned.
  task automatic frame_across_por(logic [7:0] sent [$], int first_out, output logic [7:0] returned [$]);
    if (por_n !== 1'b0 || rst_n !== 1'b0)
      report_error("frame_across_por called out of power-on reset");
    ring_returned.delete();
    fork
      begin
        repeat (2) @(posedge ring_clk);
        drive_frame(sent);
      end
      begin
        repeat (first_out + 1) @(posedge ring_clk);
        #(RING_HALF_PERIOD);
        por_n = 1'b1;
        rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge ring_clk);
    returned = ring_returned;
    repeat (CLEAR_WAIT) @(posedge clk);
  endtask

  task automatic frame_begun_in_por(string name, logic [7:0] sent [$], int first_out);
    logic [7:0] returned [$];
    por_fall();
    frame_across_por(sent, first_out, returned);
    $display("%s, byte %0d first out of por_n: sent%s, returned%s", name, first_out, bytes_text(sent),
             bytes_text(returned));
    check(returned.size() == 0,
          $sformatf("%s began in por_n, byte %0d first out of reset: %0d tail bytes left with ring_out_frame high:%s",
                    name, first_out, returned.size(), bytes_text(returned)));
  endtask

  // REF_STRIDE reads, with its reset value taken from the product itself
  logic [31:0] stride_reset;

  task automatic read_stride_reset();
    ring_read(ADDR_REF_STRIDE, stride_reset);
    $display("REF_STRIDE reset value %08h", stride_reset);
    check(stride_reset !== 32'h0000_1234 && !$isunknown(stride_reset),
          $sformatf("REF_STRIDE reset value %08h, which the tests cannot tell from their own writes", stride_reset));
  endtask

  task automatic expect_stride(logic [31:0] expected, string when);
    logic [31:0] stride;
    ring_read(ADDR_REF_STRIDE, stride);
    check(stride === expected, $sformatf("REF_STRIDE %08h %s, expected %08h", stride, when, expected));
  endtask

  // 1a: node 3's write, whose data bytes read as a node 1 read of ID when the
  // node starts at byte 2
  task automatic test_ring_tail_read();
    logic [7:0] sent [$] = '{8'h23, 8'h10, 8'h41, 8'h00, 8'h5A, 8'hA5};
    power_on();
    read_stride_reset();
    for (int first_out = 1; first_out <= 5; first_out++) begin
      frame_begun_in_reset("node 3 write", sent, first_out);
      expect_stride(stride_reset, "after the frame");
    end
  endtask

  // 1b: node 3's ten-byte frame, whose bytes 2 to 7 read as a node 1 write of
  // REF_STRIDE = 0x1234
  task automatic test_ring_tail_write();
    logic [7:0] sent [$] = '{8'h03, 8'h00, 8'h21, 8'h14, 8'h34, 8'h12, 8'h00, 8'h00, 8'h55, 8'h55};
    power_on();
    read_stride_reset();
    frame_begun_in_reset("node 3 ten-byte frame", sent, 2);
    expect_stride(stride_reset, "after a frame that began in ring reset");
  endtask

  // 1c: frames whose byte 0 is the first byte out of reset are taken
  task automatic test_ring_first_frame();
    logic [7:0] sent [$];
    logic [7:0] expected [$];
    logic [7:0] returned [$];
    logic [31:0] value;
    power_on();
    read_stride_reset();
    value = (stride_reset == 32'h0000_4321) ? 32'h0000_1234 : 32'h0000_4321;

    ring_reset_fall();
    frame_bytes(8'h21, ADDR_REF_STRIDE, value, sent);
    frame_across_reset(sent, 0, returned);
    expected = sent;
    expected[0] = 8'hA1;
    check(returned == expected, $sformatf("write in the first cycle out of ring reset: sent%s, returned%s",
                                          bytes_text(sent), bytes_text(returned)));
    expect_stride(value, "after a write in the first cycle out of ring reset");

    ring_reset_fall();
    frame_bytes(8'h41, ADDR_REF_STRIDE, 32'h0, sent);
    frame_across_reset(sent, 0, returned);
    check_read(ADDR_REF_STRIDE, returned);
    check(read_data(returned) === stride_reset,
          $sformatf("read in the first cycle out of ring reset returned%s, expected REF_STRIDE %08h",
                    bytes_text(returned), stride_reset));
  endtask

  // 1d: node 1 frames that the node samples wholly in ring reset, first with
  // the pin low throughout, then with the pin rising during the frame so that
  // byte 5 is the last byte sampled in reset
  task automatic test_ring_frame_in_reset();
    logic [7:0] sent [$];
    logic [7:0] returned [$];
    power_on();
    read_stride_reset();

    ring_reset_fall();
    ring_returned.delete();
    frame_bytes(8'h21, ADDR_REF_STRIDE, 32'h0000_1234, sent);
    drive_frame(sent);
    frame_bytes(8'h41, ADDR_REF_STRIDE, 32'h0, sent);
    drive_frame(sent);
    repeat (3) @(posedge ring_clk);
    check(ring_returned.size() == 0, $sformatf("frames in ring reset returned%s", bytes_text(ring_returned)));
    #(RING_HALF_PERIOD);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_stride(stride_reset, "after a write in ring reset");

    ring_reset_fall();
    frame_bytes(8'h21, ADDR_REF_STRIDE, 32'h0000_1234, sent);
    frame_across_reset(sent, 6, returned);
    check(returned.size() == 0, $sformatf("write ending at the last edge of ring reset returned%s",
                                          bytes_text(returned)));
    expect_stride(stride_reset, "after a write ending at the last edge of ring reset");
  endtask

  // 2a: node 3's write of test 1a across por_n instead of ring_rst_n. Byte 2
  // goes first, so that the read of ID that it starts heads the log.
  task automatic test_por_tail_read();
    logic [7:0] sent [$] = '{8'h23, 8'h10, 8'h41, 8'h00, 8'h5A, 8'hA5};
    int first_out [5] = '{2, 1, 3, 4, 5};
    power_on();
    read_stride_reset();
    foreach (first_out[i]) begin
      frame_begun_in_por("node 3 write", sent, first_out[i]);
      expect_stride(stride_reset, "after the frame");
    end
  endtask

  // 2b: node 3's ten-byte frame of test 1b sent across por_n
  task automatic test_por_tail_write();
    logic [7:0] sent [$] = '{8'h03, 8'h00, 8'h21, 8'h14, 8'h34, 8'h12, 8'h00, 8'h00, 8'h55, 8'h55};
    power_on();
    read_stride_reset();
    frame_begun_in_por("node 3 ten-byte frame", sent, 2);
    expect_stride(stride_reset, "after a frame that began in por_n");
  endtask

  // 2c: frames whose byte 0 is the first byte out of por_n are taken, and
  // por_n returns REF_STRIDE to its reset value
  task automatic test_por_first_frame();
    logic [7:0] sent [$];
    logic [7:0] expected [$];
    logic [7:0] returned [$];
    logic [31:0] value;
    power_on();
    read_stride_reset();
    value = (stride_reset == 32'h0000_4321) ? 32'h0000_1234 : 32'h0000_4321;

    por_fall();
    frame_bytes(8'h21, ADDR_REF_STRIDE, value, sent);
    frame_across_por(sent, 0, returned);
    expected = sent;
    expected[0] = 8'hA1;
    check(returned == expected, $sformatf("write in the first cycle out of por_n: sent%s, returned%s",
                                          bytes_text(sent), bytes_text(returned)));
    expect_stride(value, "after a write in the first cycle out of por_n");

    por_fall();
    frame_bytes(8'h41, ADDR_REF_STRIDE, 32'h0, sent);
    frame_across_por(sent, 0, returned);
    check_read(ADDR_REF_STRIDE, returned);
    check(read_data(returned) === stride_reset,
          $sformatf("read in the first cycle out of por_n returned%s, expected REF_STRIDE %08h",
                    bytes_text(returned), stride_reset));
  endtask

  // BIST against a core reset
  task automatic set_fault();
    check(sram_faults::instances == SRAM_SITES,
          $sformatf("%0d SRAM models, expected %0d", sram_faults::instances, SRAM_SITES));
    check(sram_faults::claims[FAULT_SITE] == 1,
          $sformatf("fault site %0d claimed by %0d SRAM models", FAULT_SITE, sram_faults::claims[FAULT_SITE]));
    sram_faults::kind = sram_faults::STUCK_AT;
    sram_faults::site = FAULT_SITE;
    sram_faults::address = 5;
    sram_faults::other_address = 5;
    sram_faults::bit_index = 2;
    sram_faults::value = 1'b1;
  endtask

  task automatic run_failing_bist();
    logic [31:0] status;
    logic [31:0] result;
    int polls = 0;
    ring_write(ADDR_CONTROL, 32'h2);
    do begin
      repeat (40) @(posedge ring_clk);
      ring_read(ADDR_STATUS, status);
      polls++;
    end while ((status[3] !== 1'b1 || status[2] !== 1'b0) && polls < 200);
    ring_read(ADDR_BIST_RESULT, result);
    check((status & 32'h11C) === 32'h018 && result === FAULT_RESULT,
          $sformatf("BIST with the fault: STATUS %08h, BIST_RESULT %08h after %0d polls, expected done and failed with %08h",
                    status, result, polls, FAULT_RESULT));
  endtask

  // A read whose byte 1 arrives at the offset-th ring edge after rst_n falls.
  // rst_n falls half a ring cycle after an edge, and byte 1 is sampled at the
  // fifth edge after the call.
  task automatic read_across_core_reset(logic [7:0] address, int offset, output logic [31:0] data);
    logic [7:0] sent [$];
    logic [7:0] returned [$];
    frame_bytes(8'h41, address, 32'h0, sent);
    ring_returned.delete();
    fork
      begin
        repeat (2) @(posedge ring_clk);
        drive_frame(sent);
      end
      begin
        repeat (5 - offset) @(posedge ring_clk);
        #(RING_HALF_PERIOD);
        rst_n = 1'b0;
      end
    join
    repeat (2) @(posedge ring_clk);
    returned = ring_returned;
    check_read(address, returned);
    data = read_data(returned);
    @(posedge clk);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    repeat (CLEAR_WAIT) @(posedge clk);
  endtask

  task automatic test_bist_result_reset();
    logic [31:0] status [1:OFFSETS];
    logic [31:0] result [1:OFFSETS];
    power_on();
    set_fault();
    for (int offset = 1; offset <= OFFSETS; offset++) begin
      run_failing_bist();
      read_across_core_reset(ADDR_STATUS, offset, status[offset]);
      run_failing_bist();
      read_across_core_reset(ADDR_BIST_RESULT, offset, result[offset]);
      $display("byte 1 at ring edge %0d after rst_n falls: STATUS %08h, BIST_RESULT %08h", offset, status[offset],
               result[offset]);
    end
    for (int offset = 1; offset <= OFFSETS; offset++)
      if (status[offset][3] !== 1'b0)
        check(result[offset] === FAULT_RESULT,
              $sformatf("ring edge %0d after rst_n falls: STATUS %08h shows BIST done, BIST_RESULT %08h, expected %08h",
                        offset, status[offset], result[offset], FAULT_RESULT));
  endtask

  // frame-buffer arbiter and vector sink
  // Every request taken is answered with a zero word FETCH_LATENCY edges
  // later, in order. Requests are logged from the last clear_requests().
  localparam int FETCH_LATENCY = 6;

  logic [23:0] requests [$];
  longint response_due [$];
  int vectors_taken = 0;

  task automatic clear_requests();
    requests.delete();
    vectors_taken = 0;
  endtask

  initial begin
    longint edges;
    bit request_taken;
    bit vector_taken;
    logic [23:0] address;
    edges = 0;
    forever begin
      @(posedge clk);
      edges++;
      request_taken = ref_req_valid === 1'b1 && ref_req_ready === 1'b1;
      vector_taken = vec_valid === 1'b1 && vec_ready === 1'b1;
      address = ref_req_addr;
      #(DRIVE_DELAY);
      if (request_taken) begin
        requests.push_back(address);
        response_due.push_back(edges + longint'(FETCH_LATENCY));
      end
      if (vector_taken)
        vectors_taken++;
      ref_rsp_valid = 1'b0;
      if (response_due.size() > 0 && response_due[0] <= edges) begin
        void'(response_due.pop_front());
        ref_rsp_valid = 1'b1;
      end
    end
  end

  // register sets
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h0C;
  localparam logic [7:0] ADDR_REF_BASE = 8'h10;
  localparam logic [7:0] ADDR_FIELD_BASE = 8'h18;
  localparam logic [7:0] ADDR_FIELD_STRIDE = 8'h1C;
  localparam logic [7:0] ADDR_COST_WEIGHTS = 8'h20;

  typedef struct packed {
    logic [31:0] frame_size;
    logic [23:0] ref_base;
    logic [15:0] ref_stride;
    logic [23:0] field_base;
    logic [15:0] field_stride;
    logic [15:0] cost_weights;
  } register_set;

  // Set B leaves FRAME_SIZE as set A wrote it, so both describe 2 x 1 blocks.
  localparam register_set SET_A = '{32'h0102, 24'h71BE8D, 16'h29, 24'h3B69B1, 16'h12, 16'h0801};
  localparam register_set SET_B = '{32'h0102, 24'h927373, 16'h14, 24'hA27373, 16'h09, 16'h080A};

  task automatic write_set(register_set set, bit with_frame_size);
    if (with_frame_size)
      ring_write(ADDR_FRAME_SIZE, set.frame_size);
    ring_write(ADDR_REF_BASE, 32'(set.ref_base));
    ring_write(ADDR_REF_STRIDE, 32'(set.ref_stride));
    ring_write(ADDR_FIELD_BASE, 32'(set.field_base));
    ring_write(ADDR_FIELD_STRIDE, 32'(set.field_stride));
    ring_write(ADDR_COST_WEIGHTS, 32'(set.cost_weights));
  endtask

  // Names the word of the frame that set fetches at address, or returns ""
  function automatic string set_word(register_set set, logic [23:0] address);
    int width = int'(set.frame_size[7:0]);
    int height = int'(set.frame_size[15:8]);
    for (int by = 0; by < height; by++)
      for (int j = 0; j < (width + 1) / 2; j++)
        if (address == 24'(int'(set.field_base) + by * int'(set.field_stride) + j))
          return $sformatf("FIELD_BASE + %0d * FIELD_STRIDE + %0d", by, j);
    for (int y = 0; y < 8 * height; y++)
      for (int x = 0; x < width; x++)
        if (address == 24'(int'(set.ref_base) + y * int'(set.ref_stride) + x))
          return $sformatf("REF_BASE + %0d * REF_STRIDE + %0d", y, x);
    return "";
  endfunction

  function automatic string word_text(logic [23:0] address);
    string word_a = set_word(SET_A, address);
    string word_b = set_word(SET_B, address);
    if (word_a != "")
      return $sformatf("%06h (set A's %s)", address, word_a);
    if (word_b != "")
      return $sformatf("%06h (set B's %s)", address, word_b);
    return $sformatf("%06h (neither set's)", address);
  endfunction

  task automatic expect_commit(logic expected, string when);
    logic [31:0] status;
    ring_read(ADDR_STATUS, status);
    check(status[0] === expected, $sformatf("STATUS %08h %s, expected bit 0 (commit pending) %b", status, when,
                                            expected));
  endtask

  // frames
  localparam int FRAME_WAIT = 4000;

  task automatic send_beats(int beats);
    int waited = 0;
    bit taken;
    @(posedge clk);
    #(DRIVE_DELAY);
    for (int beat = 0; beat < beats; beat++) begin
      pix_valid = 1'b1;
      pix_start = (beat == 0);
      pix_data = {8{8'(16 * beat + 8)}};
      do begin
        @(posedge clk);
        taken = pix_ready === 1'b1;
        waited++;
      end while (!taken && waited < FRAME_WAIT);
      #(DRIVE_DELAY);
      if (!taken) begin
        report_error($sformatf("pixel beat %0d of %0d not taken in %0d cycles", beat, beats, FRAME_WAIT));
        break;
      end
    end
    pix_valid = 1'b0;
    pix_start = 1'b0;
    pix_data = '0;
  endtask

  // Runs one frame of set A's size to its last vector word. The order of
  // requests is free to the design, so the first request may be any word of
  // set A, and so may every later one.
  task automatic frame_on_set_a(string name);
    int width = int'(SET_A.frame_size[7:0]);
    int height = int'(SET_A.frame_size[15:8]);
    int waited = 0;
    int strays = 0;
    logic [23:0] first_stray;
    clear_requests();
    send_beats(8 * width * height);
    while (vectors_taken < width * height && waited < FRAME_WAIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (FETCH_LATENCY + 2) @(posedge clk);

    $display("%s: %0d vector words, %0d fetch requests, first %s", name, vectors_taken, requests.size(),
             (requests.size() > 0) ? word_text(requests[0]) : "none");
    check(vectors_taken == width * height,
          $sformatf("%s: %0d vector words in %0d cycles, expected %0d", name, vectors_taken, FRAME_WAIT,
                    width * height));
    check(requests.size() > 0 && set_word(SET_A, requests[0]) != "",
          $sformatf("%s: first fetch request %s, expected a word of set A", name,
                    (requests.size() > 0) ? word_text(requests[0]) : "none"));
    foreach (requests[i])
      if (set_word(SET_A, requests[i]) == "") begin
        if (strays == 0)
          first_stray = requests[i];
        strays++;
      end
    check(strays == 0, $sformatf("%s: %0d of %0d fetch requests outside set A, the first %s", name, strays,
                                 requests.size(), (strays > 0) ? word_text(first_stray) : "none"));
  endtask

  // Power-on, set A taken by a frame, then set B written without a commit
  task automatic set_a_running();
    power_on();
    ref_req_ready = 1'b1;
    vec_ready = 1'b1;
    write_set(SET_A, 1'b1);
    ring_write(ADDR_CONTROL, 32'h1);
    expect_commit(1'b1, "after set A's COMMIT");
    frame_on_set_a("frame that takes set A");
    expect_commit(1'b0, "after the frame that took set A");
    write_set(SET_B, 1'b0);
  endtask

  // ring reset against a commit
  // The pulse falls 20.8 ns after a ring edge. A width of 23.3 ns ends it
  // 5.9 ns before the next edge, 73.3 ns one edge later.
  task automatic pending_commit_across_reset(realtime width);
    set_a_running();
    ring_write(ADDR_CONTROL, 32'h1);
    expect_commit(1'b1, "after set B's COMMIT");

    @(posedge ring_clk);
    #20.8;
    ring_rst_n = 1'b0;
    #(width);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    expect_commit(1'b0, $sformatf("after a ring reset of %0.1f ns", width));
    frame_on_set_a($sformatf("frame after a ring reset of %0.1f ns", width));
  endtask

  // A COMMIT write whose ring reset falls 18 ns after the edge that samples
  // byte 4 and lasts width
  task automatic commit_cut_by_reset(realtime width);
    logic [7:0] sent [$];
    set_a_running();
    expect_commit(1'b0, "before the COMMIT of set B");

    frame_bytes(8'h21, ADDR_CONTROL, 32'h1, sent);
    fork
      drive_frame(sent);
      begin
        repeat (6) @(posedge ring_clk);
        #18.0;
        ring_rst_n = 1'b0;
        #(width);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge ring_clk);

    expect_commit(1'b0, $sformatf("after a COMMIT cut by a ring reset of %0.1f ns", width));
    frame_on_set_a($sformatf("frame after a COMMIT cut by a ring reset of %0.1f ns", width));
  endtask

  // watchdog
  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test_name));
    limit = (test_name == "bist_result_reset") ? 200000 : 20000;
    wait (cycle >= limit);
    report_error($sformatf("watchdog: run %s stopped at cycle %0d", test_name, cycle));
    finish_run();
  end

  // The verdict line goes first under Verilator, which stops at the first $error.
  task automatic finish_run();
    $display("test %s: %0d checks, %0d errors, %0d cycles, %0.1f us", test_name, checks, errors, cycle,
             $realtime / 1000.0);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
`ifdef VERILATOR
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
`else
      $error("run %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL");
`endif
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "ring_tail_read": test_ring_tail_read();
      "ring_tail_write": test_ring_tail_write();
      "ring_first_frame": test_ring_first_frame();
      "ring_frame_in_reset": test_ring_frame_in_reset();
      "bist_result_reset": test_bist_result_reset();
      "por_tail_read": test_por_tail_read();
      "por_tail_write": test_por_tail_write();
      "por_first_frame": test_por_first_frame();
      "ring_short_pending": pending_commit_across_reset(23.3);
      "ring_long_pending": pending_commit_across_reset(73.3);
      "ring_short_commit": commit_cut_by_reset(12.3);
      "ring_long_commit": commit_cut_by_reset(62.3);
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
