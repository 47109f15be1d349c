// Top-level self-checking testbench of motion_estimator
`timescale 1ns/1ps

module motion_estimator_tb;

  localparam int MAX_FRAMES = 32;
  localparam int CREDITS = 24;
  localparam int FIELD_CLEAR_CYCLES = 256;
  localparam int MARCH_CYCLES = 2560;
  localparam int FULL_RATE_CYCLES = 48;

  // Inputs change 1 ns after the clock edge. Driven on the edge itself, a flop
  // behind a clock gate can take the new value in a two-state simulator.
  localparam realtime DRIVE_DELAY = 1.0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h0C;
  localparam logic [7:0] ADDR_REF_BASE = 8'h10;
  localparam logic [7:0] ADDR_REF_STRIDE = 8'h14;
  localparam logic [7:0] ADDR_FIELD_BASE = 8'h18;
  localparam logic [7:0] ADDR_FIELD_STRIDE = 8'h1C;
  localparam logic [7:0] ADDR_COST_WEIGHTS = 8'h20;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h24;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h28;

  // clocks
  real period_ns = 7.272;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  realtime last_rise = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      if (clk)
        last_rise = $realtime;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift against clk.
  initial begin
    #3.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // resets
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic por_n = 1'b1;

  // Power-on: the core and power-on resets fall at once and the ring reset a
  // few ring cycles later. Held low from time 0, a two-state start can leave
  // the synchronized ring reset low with no edge, so flops behind a clock gate
  // never take their reset values.
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  initial begin
    #1.0;
    rst_n = 1'b0;
    por_n = 1'b0;
    #119.0;
    ring_rst_n = 1'b0;
  end

  // From a random start the power-on reset is judged from its second edge on,
  // once the synchronizers have acted; later resets are judged at once.
  always @(negedge rst_n) begin
    repeat (2) @(posedge clk);
    core_reset_seen = 1'b1;
  end

  always @(negedge ring_rst_n) begin
    repeat (2) @(posedge ring_clk);
    ring_reset_seen = 1'b1;
  end

  // device under test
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
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name = "workload";
  string case_name;
  logic [31:0] config_words [0:1023];
  logic [63:0] memory [0:65535];
  logic [63:0] pixels [0:32767];
  logic [31:0] vectors [0:8191];
  int frame_count;

  function automatic logic [31:0] frame_config(int frame, int item);
    return config_words[1 + 8 * frame + item];
  endfunction

  function automatic int frame_width(int frame);
    return int'(frame_config(frame, 0) & 32'hFF);
  endfunction

  function automatic int frame_height(int frame);
    return int'((frame_config(frame, 0) >> 8) & 32'hFF);
  endfunction

  function automatic int frame_blocks(int frame);
    return frame_width(frame) * frame_height(frame);
  endfunction

  task automatic load_case(string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "memory.hex"}, memory);
    $readmemh({folder, "pixels.hex"}, pixels);
    $readmemh({folder, "vectors.hex"}, vectors);
    frame_count = int'(config_words[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || $isunknown(config_words[0]))
      $fatal(1, "case %s: cannot read config.hex", name);
    $display("case %s: %0d frames", name, frame_count);
  endtask

  // error reporting
  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // run settings
  int fetch_latency = 20;
  int fetch_jitter = 0;
  int request_stall_percent = 0;
  int vec_stall_percent = 0;
  int vec_stall_longest = 1;
  int pixel_gap_percent = 0;
  int loose_beats_between_frames = 0;
  longint watchdog_cycles = 30000;

  // frame addresses in use, for the fetch address check
  int active_frame = -1;

  function automatic bit address_in_frame(int frame, logic [23:0] address);
    logic [23:0] offset;
    int stride;
    int line;
    int word;
    if (frame < 0)
      return 1'b0;

    offset = address - frame_config(frame, 1)[23:0];
    stride = int'(frame_config(frame, 2) & 32'hFFFF);
    if (stride > 0) begin
      line = int'(offset) / stride;
      word = int'(offset) % stride;
      if (line < 8 * frame_height(frame) && word < frame_width(frame))
        return 1'b1;
    end

    offset = address - frame_config(frame, 3)[23:0];
    stride = int'(frame_config(frame, 4) & 32'hFFFF);
    if (stride > 0) begin
      line = int'(offset) / stride;
      word = int'(offset) % stride;
      if (line < frame_height(frame) && word < (frame_width(frame) + 1) / 2)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // fetch memory
  // The arbiter sees the request pins through the port's output delay and
  // drives its own pins at the port's input delay. Both are transport delays,
  // so a pin that moved between two edges would still show the arbiter its
  // old value at the second edge.
  localparam realtime PORT_DELAY = 4.73;

  logic arbiter_valid;
  logic [23:0] arbiter_addr;

  always @(ref_req_valid)
    arbiter_valid <= #(PORT_DELAY) ref_req_valid;

  always @(ref_req_addr)
    arbiter_addr <= #(PORT_DELAY) ref_req_addr;

  typedef struct {
    longint due;
    logic [23:0] address;
    bit old;
  } fetch_entry_t;

  fetch_entry_t fetch_queue [$];
  int outstanding = 0;
  int peak_outstanding = 0;
  int old_unseen = 0;
  bit presented_old = 1'b0;
  longint last_due = 0;
  longint requests_taken = 0;
  int requests_in_reset = 0;
  int old_returned_in_reset = 0;
  int old_returned_after = 0;
  longint ready_low_from = 0;
  longint ready_low_to = 0;

  // The port stops through a synchronizer, so it may offer requests up to the
  // third edge after rst_n falls, also when a reset of one or two edges has
  // ended by then. Requests taken in that time are due like those from
  // before the reset.
  longint reset_fall_cycle = -100;
  int requests_after_release = 0;

  always @(negedge rst_n)
    reset_fall_cycle = cycle;

  function automatic int edges_since_reset_fall();
    return int'(cycle - reset_fall_cycle) + 1;
  endfunction

  function automatic bit fetch_stopping();
    return rst_n !== 1'b1 || edges_since_reset_fall() <= 3;
  endfunction

  // What the arbiter decided at the last edge. Its pins show it only from the
  // input delay on, and the core samples it at the next edge.
  bit ready_decided = 1'b0;
  bit response_decided = 1'b0;

  always @(posedge clk) begin
    fetch_entry_t entry;
    longint due;

    // The arbiter is reset while por_n is low and drops all that is in flight
    if (por_n !== 1'b1) begin
      fetch_queue.delete();
      outstanding = 0;
      old_unseen = 0;
      last_due = 0;
      presented_old <= 1'b0;
      ready_decided = 1'b0;
      response_decided = 1'b0;
      ref_req_ready <= #(PORT_DELAY) 1'b0;
      ref_rsp_valid <= #(PORT_DELAY) 1'b0;
    end else begin
      ready_decided = $urandom_range(99) >= request_stall_percent
                      && !(cycle >= ready_low_from && cycle < ready_low_to);
      ref_req_ready <= #(PORT_DELAY) ready_decided;

      if (ref_rsp_valid === 1'b1) begin
        outstanding--;
        if (presented_old) begin
          old_unseen--;
          if (rst_n)
            old_returned_after++;
          else
            old_returned_in_reset++;
        end
      end

      if (!fetch_stopping() && ref_req_valid === 1'b1 && old_unseen > 0)
        report_error($sformatf("fetch request while %0d responses from before the core reset are still due", old_unseen));

      // Requests taken while the core is in reset, before the port stops, are
      // due like the others and must be dropped as well.
      if (core_reset_seen && arbiter_valid === 1'b1 && ref_req_ready === 1'b1) begin
        if ($isunknown(arbiter_addr))
          report_error("fetch address unknown");
        else if (!address_in_frame(active_frame, arbiter_addr))
          report_error($sformatf("fetch address %06h outside frame %0d", arbiter_addr, active_frame));
        due = cycle + fetch_latency - 1 + $urandom_range(fetch_jitter);
        if (due < last_due)
          due = last_due;
        last_due = due;
        entry.due = due;
        entry.address = arbiter_addr;
        entry.old = fetch_stopping();
        fetch_queue.push_back(entry);
        outstanding++;
        requests_taken++;
        if (entry.old) begin
          old_unseen++;
          requests_in_reset++;
          if (rst_n === 1'b1)
            requests_after_release++;
        end
        if (outstanding > peak_outstanding)
          peak_outstanding = outstanding;
        if (outstanding > CREDITS)
          report_error($sformatf("%0d fetches outstanding, more than %0d", outstanding, CREDITS));
      end

      response_decided = 1'b0;
      presented_old <= 1'b0;
      if (fetch_queue.size() > 0 && fetch_queue[0].due <= cycle) begin
        entry = fetch_queue.pop_front();
        response_decided = 1'b1;
        ref_rsp_data <= #(PORT_DELAY) memory[entry.address[15:0]];
        presented_old <= entry.old;
      end
      ref_rsp_valid <= #(PORT_DELAY) response_decided;
    end
  end

  // The arbiter's own pins move only at the input delay after an edge
  always @(ref_req_ready or ref_rsp_valid) begin
    realtime since_edge;
    since_edge = $realtime - last_rise;
    if (core_reset_seen && por_n === 1'b1 && (since_edge < PORT_DELAY - 0.001 || since_edge > PORT_DELAY + 0.001))
      report_error($sformatf("bench drove ref_req_ready or ref_rsp_valid %0.3f ns after a clock edge", since_edge));
  end

  // Request pins move only at a rising edge of clk, where the flops update in
  // the same time step. The power-on reset clears them at once, which is
  // allowed because the arbiter is reset with it.
  always @(ref_req_valid or ref_req_addr) begin
    if (core_reset_seen && por_n === 1'b1 && $realtime != last_rise)
      report_error($sformatf("ref_req_valid or ref_req_addr changed %0.3f ns after a clock edge",
                             $realtime - last_rise));
  end

  // Responses still due at a core reset are held back, spread over the reset
  // and well past the field-row clear, to check that the core drops them and
  // sends nothing until all are back. The response decided at the last edge
  // reaches the core at the next one, in the reset, and counts as due.
  task automatic hold_fetches_over_reset(int reset_cycles);
    int count = fetch_queue.size();
    longint spread = reset_cycles + FIELD_CLEAR_CYCLES + 80;
    for (int i = 0; i < count; i++) begin
      longint due = cycle + 4 + (spread * (i + 1)) / count;
      if (fetch_queue[i].due < due)
        fetch_queue[i].due = due;
      fetch_queue[i].old = 1'b1;
    end
    if (count > 0)
      last_due = fetch_queue[count - 1].due;
    old_unseen = count + (response_decided ? 1 : 0);
    presented_old = response_decided;
  endtask

  // vector output
  int expected_frame = 0;
  int expected_word = 0;
  int last_frame = -1;
  longint last_vector_cycle = 0;
  bit ready_dropped = 1'b0;
  real interval_sum = 0.0;
  int interval_count = 0;
  int interval_max = 0;
  int interval_min = 1 << 30;
  int words_received = 0;

  // vec_ready falls for runs of 1 to vec_stall_longest cycles, or in paced
  // mode is high only for the cycles that the test asks for
  int vec_stall_left = 0;
  bit vec_paced = 1'b0;
  bit vec_take = 1'b0;

  always @(posedge clk) begin
    if (vec_stall_left == 0 && $urandom_range(99) < vec_stall_percent)
      vec_stall_left = $urandom_range(vec_stall_longest, 1);
    vec_ready <= #(DRIVE_DELAY) (vec_paced ? vec_take : (vec_stall_left == 0));
    if (vec_stall_left > 0)
      vec_stall_left--;
  end

  always @(posedge clk) begin
    int index;
    int width;
    int interval;
    logic expected_start;

    if (vec_ready !== 1'b1)
      ready_dropped <= 1'b1;

    if (core_reset_seen && rst_n && por_n && vec_valid === 1'b1 && vec_ready === 1'b1) begin
      if (expected_frame > last_frame || expected_frame >= frame_count) begin
        report_error($sformatf("extra vector word %08h", vec_data));
      end else begin
        index = int'(frame_config(expected_frame, 7)) + expected_word;
        width = frame_width(expected_frame);
        expected_start = (expected_word == 0);
        if (vec_data !== vectors[index] || vec_start !== expected_start)
          report_error($sformatf("frame %0d block %0d (%0d,%0d): expected %08h start %0b, got %08h start %0b",
                                 expected_frame, expected_word, expected_word % width, expected_word / width,
                                 vectors[index], expected_start, vec_data, vec_start));

        if (expected_word % width >= 2 && !ready_dropped) begin
          interval = int'(cycle - last_vector_cycle);
          interval_sum += interval;
          interval_count++;
          if (interval > interval_max)
            interval_max = interval;
          if (interval < interval_min)
            interval_min = interval;
        end
        last_vector_cycle = cycle;
        ready_dropped <= (vec_ready !== 1'b1);
        words_received++;

        expected_word++;
        if (expected_word == frame_blocks(expected_frame)) begin
          expected_word = 0;
          expected_frame++;
        end
      end
    end
  end

  // pixel input
  bit pixel_abort = 1'b0;
  bit frame_started [MAX_FRAMES];
  bit frame_configured [MAX_FRAMES];
  bit skip_commit [MAX_FRAMES];
  longint beats_accepted = 0;
  longint beats_in_frame = 0;
  longint first_beat_cycle = -1;
  int peak_blocks_ahead = 0;
  int ready_low_runs = 0;
  int ready_low_length = 0;

  // The source can stop after a given number of beats of a frame
  int hold_after_beats = -1;
  bit source_held = 1'b0;

  // Place of the offered beat in the frame that the source sends, or -1
  // between frames
  int source_beat = -1;

  // A run can break the source rule on purpose and drive pix_start high on
  // later beats of a frame: on rows 1 to 7 of the first block, on the first
  // row of the second block, on the last beat, and on a share of the others.
  // The core must store such a beat as data and go on with the frame.
  int inner_start_percent = -1;
  bit start_inside = 1'b0;
  int inner_starts_taken = 0;

  function automatic bit inner_start(int beat, int beats);
    if (inner_start_percent < 0 || beat == 0)
      return 1'b0;
    if (beat < 9 || beat == beats - 1)
      return 1'b1;
    return $urandom_range(99) < inner_start_percent;
  endfunction

  // pix_start on a frame's first beat only, unless the run breaks the rule
  always @(posedge clk) begin
    if (pix_valid === 1'b1 && pix_start === 1'b1 && source_beat != 0 && !start_inside)
      report_error($sformatf("bench drove pix_start high on beat %0d of a frame", source_beat));
    if (pix_valid === 1'b1 && pix_start !== 1'b1 && source_beat == 0)
      report_error("bench drove pix_start low on the first beat of a frame");
    if (core_reset_seen && rst_n && por_n && pix_valid && pix_ready === 1'b1 && pix_start === 1'b1 && start_inside)
      inner_starts_taken++;
  end

  always @(posedge clk) begin
    if (core_reset_seen && rst_n && por_n && pix_valid && pix_ready === 1'b1) begin
      beats_accepted++;
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
    end
    if (rst_n && pix_valid && pix_ready !== 1'b1 && active_frame >= 0) begin
      ready_low_length++;
      if (ready_low_length == 16)
        ready_low_runs++;
    end else begin
      ready_low_length = 0;
    end
  end

  // A beat offered between edges waits for the next edge. Driven less than
  // DRIVE_DELAY before an edge, it would be counted as taken at that edge
  // while pix_valid was still low.
  task automatic offer_beat(logic [63:0] data, logic start, int index, output bit taken, input bit later_start = 1'b0);
    if ($realtime != last_rise)
      @(posedge clk);
    pix_valid <= #(DRIVE_DELAY) 1'b1;
    pix_data <= #(DRIVE_DELAY) data;
    pix_start <= #(DRIVE_DELAY) start || later_start;
    start_inside <= #(DRIVE_DELAY) later_start;
    source_beat <= #(DRIVE_DELAY) index;
    @(posedge clk);
    while (pix_ready !== 1'b1 && !pixel_abort)
      @(posedge clk);
    taken = !pixel_abort;
    pix_valid <= #(DRIVE_DELAY) 1'b0;
    pix_start <= #(DRIVE_DELAY) 1'b0;
    start_inside <= #(DRIVE_DELAY) 1'b0;
    source_beat <= #(DRIVE_DELAY) -1;
  endtask

  task automatic pixel_gap();
    if (pixel_gap_percent > 0 && $urandom_range(99) < pixel_gap_percent)
      repeat ($urandom_range(6, 1)) @(posedge clk);
  endtask

  task automatic send_frame(int frame);
    int first = int'(frame_config(frame, 6));
    int beats = 8 * frame_blocks(frame);
    bit taken;
    for (int i = 0; i < beats; i++) begin
      offer_beat(pixels[first + i], i == 0, i, taken, inner_start(i, beats));
      if (!taken)
        return;
      if (i == 0) begin
        active_frame = frame;
        frame_started[frame] = 1'b1;
        beats_in_frame = 0;
      end
      beats_in_frame++;
      if (frame == expected_frame && int'(beats_in_frame / 8) - expected_word > peak_blocks_ahead)
        peak_blocks_ahead = int'(beats_in_frame / 8) - expected_word;
      if (i + 1 == hold_after_beats) begin
        hold_after_beats = -1;
        source_held = 1'b1;
        wait (!source_held);
      end
      pixel_gap();
    end
  endtask

  task automatic send_loose_beats(int first, int count);
    bit taken;
    for (int i = 0; i < count; i++) begin
      offer_beat(pixels[first + i], 1'b0, -1, taken);
      if (!taken)
        return;
      pixel_gap();
    end
  endtask

  // ring master
  logic [7:0] ring_returned [$];
  bit ring_busy = 1'b0;
  bit last_in_frame = 1'b0;
  int ring_active_edges = 0;

  bit trace_ring = 1'b0;
  initial trace_ring = $test$plusargs("trace_ring");

  always @(posedge ring_clk) begin
    if (trace_ring && (ring_in_frame || ring_out_frame))
      $display("ring %0.1f ns: in %b %02h out %b %02h", $realtime, ring_in_frame, ring_in_data, ring_out_frame,
               ring_out_data);
    if (ring_out_frame === 1'b1)
      ring_returned.push_back(ring_out_data);

    if (!ring_reset_seen) begin
    end else if (!ring_rst_n || !por_n) begin
      if (ring_out_frame !== 1'b0)
        report_error("ring_out_frame high during ring reset");
    end else if (ring_active_edges < 3) begin
      if (ring_out_frame !== 1'b0)
        report_error("ring_out_frame high before the ring reset is released");
    end else begin
      if ($isunknown(ring_out_frame) || (ring_out_frame && $isunknown(ring_out_data)))
        report_error("ring output unknown");
      else if (ring_out_frame !== last_in_frame)
        report_error($sformatf("ring byte %s", last_in_frame ? "dropped" : "added"));
    end

    last_in_frame <= ring_in_frame;
    ring_active_edges <= (ring_rst_n && por_n) ? ring_active_edges + 1 : 0;
  end

  task automatic ring_lock();
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // Sends a frame and collects what comes back; the first byte is driven at the next ring edge.
  task automatic ring_transfer(input logic [7:0] sent [8], input int length, output logic [7:0] returned [8]);
    ring_returned.delete();
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      ring_in_frame <= #(DRIVE_DELAY) 1'b1;
      ring_in_data <= #(DRIVE_DELAY) sent[i];
    end
    @(posedge ring_clk);
    ring_in_frame <= #(DRIVE_DELAY) 1'b0;
    ring_in_data <= #(DRIVE_DELAY) 8'h00;
    repeat (2) @(posedge ring_clk);
    if (ring_returned.size() != length)
      report_error($sformatf("ring frame of %0d bytes came back with %0d", length, ring_returned.size()));
    for (int i = 0; i < 8; i++)
      returned[i] = (i < ring_returned.size()) ? ring_returned[i] : 8'hxx;
  endtask

  function automatic void frame_bytes(logic [7:0] head, logic [7:0] address, logic [31:0] data,
                                      output logic [7:0] sent [8]);
    sent[0] = head;
    sent[1] = address;
    for (int i = 0; i < 4; i++)
      sent[2 + i] = data[8 * i +: 8];
    sent[6] = 8'h5A;
    sent[7] = 8'hC3;
  endfunction

  task automatic ring_write(logic [7:0] address, logic [31:0] data, int length = 6);
    logic [7:0] sent [8];
    logic [7:0] returned [8];
    ring_lock();
    frame_bytes(8'h21, address, data, sent);
    ring_transfer(sent, length, returned);
    ring_unlock();
    if (returned[0] !== 8'hA1)
      report_error($sformatf("ring write %02h: byte 0 came back %02h", address, returned[0]));
    for (int i = 1; i < length; i++)
      if (returned[i] !== sent[i])
        report_error($sformatf("ring write %02h: byte %0d came back %02h, sent %02h", address, i, returned[i], sent[i]));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data, input int length = 6);
    logic [7:0] sent [8];
    logic [7:0] returned [8];
    ring_lock();
    frame_bytes(8'h41, address, 32'h0, sent);
    ring_transfer(sent, length, returned);
    ring_unlock();
    if (returned[0] !== 8'hC1)
      report_error($sformatf("ring read %02h: byte 0 came back %02h", address, returned[0]));
    if (returned[1] !== address)
      report_error($sformatf("ring read %02h: byte 1 came back %02h", address, returned[1]));
    for (int i = 6; i < length; i++)
      if (returned[i] !== sent[i])
        report_error($sformatf("ring read %02h: byte %0d came back %02h, sent %02h", address, i, returned[i], sent[i]));
    data = {returned[5], returned[4], returned[3], returned[2]};
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("register %02h read %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic ring_pass(logic [7:0] head, logic [7:0] address, logic [31:0] data, int length = 6);
    logic [7:0] sent [8];
    logic [7:0] returned [8];
    ring_lock();
    frame_bytes(head, address, data, sent);
    ring_transfer(sent, length, returned);
    ring_unlock();
    for (int i = 0; i < length; i++)
      if (returned[i] !== sent[i])
        report_error($sformatf("frame for another node (%02h): byte %0d came back %02h, sent %02h",
                               head, i, returned[i], sent[i]));
  endtask

  // frame set-up
  task automatic write_set(int frame);
    ring_write(ADDR_FRAME_SIZE, frame_config(frame, 0));
    ring_write(ADDR_REF_BASE, frame_config(frame, 1));
    ring_write(ADDR_REF_STRIDE, frame_config(frame, 2));
    ring_write(ADDR_FIELD_BASE, frame_config(frame, 3));
    ring_write(ADDR_FIELD_STRIDE, frame_config(frame, 4));
    ring_write(ADDR_COST_WEIGHTS, frame_config(frame, 5));
  endtask

  task automatic wait_commit_taken();
    logic [31:0] status;
    ring_read(ADDR_STATUS, status);
    while (status[0]) begin
      repeat (2) @(posedge ring_clk);
      ring_read(ADDR_STATUS, status);
    end
  endtask

  task automatic wait_frames_done(int frame);
    wait (expected_frame > frame);
  endtask

  // Configures and sends frames first to last; each set is written once the
  // previous frame has started and taken its commit.
  task automatic run_frames(int first, int last);
    last_frame = last;
    fork
      begin
        for (int frame = first; frame <= last; frame++) begin
          if (!skip_commit[frame]) begin
            if (frame > first)
              wait (frame_started[frame - 1]);
            wait_commit_taken();
            write_set(frame);
            ring_write(ADDR_CONTROL, 32'h1);
          end
          frame_configured[frame] = 1'b1;
        end
      end
      begin
        for (int frame = first; frame <= last; frame++) begin
          wait (frame_configured[frame]);
          if (frame > first)
            send_loose_beats(int'(frame_config(frame, 6)) + 5, loose_beats_between_frames);
          send_frame(frame);
        end
      end
    join
    wait_frames_done(last);
  endtask

  // resets
  int since_release = 1 << 30;

  always @(posedge clk) begin
    if (!rst_n || !por_n)
      since_release <= 0;
    else if (since_release < (1 << 30))
      since_release <= since_release + 1;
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
  endtask

  // protocol checks
  logic last_ref_valid = 1'b0;
  logic last_ref_ready = 1'b0;
  logic [23:0] last_ref_addr = '0;
  logic last_vec_valid = 1'b0;
  logic last_vec_ready = 1'b0;
  logic [31:0] last_vec_data = '0;
  logic last_vec_start = 1'b0;
  logic last_rst_n = 1'b0;

  always @(posedge clk) begin
    if (scan_out !== 20'h0)
      report_error("scan_out not held low");

    if (!core_reset_seen) begin
    end else if (!por_n) begin
      if (pix_ready !== 1'b0 || vec_valid !== 1'b0 || ref_req_valid !== 1'b0)
        report_error("pix_ready, vec_valid or ref_req_valid high during power-on reset");
    end else if (!rst_n) begin
      if (pix_ready !== 1'b0 || vec_valid !== 1'b0)
        report_error("pix_ready or vec_valid high during core reset");
      if (edges_since_reset_fall() > 3 && ref_req_valid !== 1'b0)
        report_error($sformatf("ref_req_valid high after the third clock edge of a core reset (edge %0d)",
                               edges_since_reset_fall()));
    end else begin
      if ($isunknown({pix_ready, ref_req_valid, vec_valid}))
        report_error("control output unknown after reset");
      if (ref_req_valid === 1'b1 && $isunknown(ref_req_addr))
        report_error("ref_req_addr unknown while valid");
      if (vec_valid === 1'b1 && $isunknown({vec_data, vec_start}))
        report_error("vec_data unknown while valid");

      // two synchronizer stages, then the field-row clear
      if (since_release < FIELD_CLEAR_CYCLES + 2 && (pix_ready || vec_valid || (ref_req_valid && !fetch_stopping())))
        report_error($sformatf("port active %0d cycles after core reset, before the field-row clear ends", since_release));

      if (last_rst_n && edges_since_reset_fall() > 4 && last_ref_valid && !last_ref_ready &&
          (ref_req_valid !== 1'b1 || ref_req_addr !== last_ref_addr))
        report_error("ref_req_valid or ref_req_addr changed before the request was taken");
      if (last_rst_n && last_vec_valid && !last_vec_ready &&
          (vec_valid !== 1'b1 || vec_data !== last_vec_data || vec_start !== last_vec_start))
        report_error("vec_valid, vec_data or vec_start changed before the word was taken");
    end

    last_rst_n <= rst_n && por_n;
    last_ref_valid <= ref_req_valid;
    last_ref_ready <= ref_req_ready;
    last_ref_addr <= ref_req_addr;
    last_vec_valid <= vec_valid;
    last_vec_ready <= vec_ready;
    last_vec_data <= vec_data;
    last_vec_start <= vec_start;
  end

  // watchdogs
  // Each run gets about 2.5 times its length on the RTL, and any run fails
  // after STALL_CYCLES with no transfer on the pixel, fetch or vector port.
  localparam int STALL_CYCLES = 15000;
  longint last_progress_cycle = 0;

  always @(posedge clk) begin
    if ((pix_valid && pix_ready === 1'b1) || (ref_req_valid === 1'b1 && ref_req_ready === 1'b1) ||
        (vec_valid === 1'b1 && vec_ready === 1'b1))
      last_progress_cycle <= cycle;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": watchdog_cycles = 100000;
      "slow_fetch": watchdog_cycles = 120000;
      "backpressure": watchdog_cycles = 50000;
      "pixel_burst": watchdog_cycles = 35000;
      "edges": watchdog_cycles = 100000;
      "clamps": watchdog_cycles = 15000;
      "reset_core": watchdog_cycles = 45000;
      "reset_fetch": watchdog_cycles = 80000;
      default: watchdog_cycles = 30000;
    endcase
    wait (cycle >= watchdog_cycles || cycle - last_progress_cycle > STALL_CYCLES);
    report_error($sformatf("watchdog: run %s stopped at cycle %0d, last transfer at cycle %0d (frame %0d word %0d, %0d fetches due)",
                           test_name, cycle, last_progress_cycle, expected_frame, expected_word, outstanding));
    $display("BENCH FAIL");
    $finish;
  end

  // tests

  task automatic test_frames(string name);
    load_case(name);
    power_on();
    run_frames(0, frame_count - 1);
  endtask

  task automatic report_interval(bit check_rate);
    real mean;
    if (interval_count == 0) begin
      report_error("no steady-state block interval measured");
      return;
    end
    mean = interval_sum / interval_count;
    $display("block interval over %0d pairs: mean %0.2f, min %0d, max %0d cycles", interval_count, mean,
             interval_min, interval_max);
    $display("FIGURE cycles_per_block %0.2f", mean);
    if (check_rate && mean > FULL_RATE_CYCLES)
      report_error($sformatf("block interval %0.2f cycles, above the full rate of %0d", mean, FULL_RATE_CYCLES));
  endtask

  task automatic final_checks(int frames_since_reset);
    repeat (400) @(posedge clk);
    if (fetch_queue.size() != 0 || outstanding != 0)
      report_error($sformatf("%0d fetch responses never consumed", outstanding));
    repeat (4) @(posedge ring_clk);
    ring_expect(ADDR_STATUS, 32'h0, 32'h3);
    ring_expect(ADDR_FRAME_COUNT, frames_since_reset, 32'hFFFF);
    $display("fetches %0d, peak outstanding %0d, vector words %0d", requests_taken, peak_outstanding, words_received);
  endtask

  // FRAME_COUNT early in each frame from first to last, with the frames sent
  // back to back. Each read starts four ring cycles after the previous
  // frame's last vector word.
  task automatic frame_counts_in_frames(int first, int last);
    logic [31:0] data;
    for (int frame = first; frame <= last; frame++) begin
      wait (expected_frame == frame);
      repeat (4) @(posedge ring_clk);
      ring_read(ADDR_FRAME_COUNT, data);
      if (expected_frame != frame)
        report_error($sformatf("FRAME_COUNT read in frame %0d ended after the frame", frame));
      else if (data[15:0] !== 16'(frame))
        report_error($sformatf("FRAME_COUNT %0d early in frame %0d, with %0d frames finished since the last core reset",
                               data[15:0], frame, frame));
    end
  endtask

  task automatic test_workload();
    fetch_latency = 20;
    load_case("workload");
    power_on();
    fork
      run_frames(0, frame_count - 1);
      frame_counts_in_frames(1, frame_count - 1);
    join
    report_interval(1'b1);
    final_checks(frame_count);
  endtask

  task automatic test_slow_fetch();
    fetch_latency = 40;
    test_frames("workload");
    report_interval(1'b1);
    if (peak_outstanding < 20)
      report_error($sformatf("peak outstanding fetches %0d, the 40-cycle round trip was not loaded", peak_outstanding));
    final_checks(frame_count);
  endtask

  // Long vec_ready stalls fill both output entries and stop the block schedule.
  task automatic test_backpressure();
    fetch_latency = 24;
    fetch_jitter = 6;
    request_stall_percent = 25;
    vec_stall_percent = 12;
    vec_stall_longest = 160;
    pixel_gap_percent = 20;
    test_frames("burst");
    final_checks(frame_count);
  endtask

  task automatic take_one_word();
    wait (vec_valid === 1'b1);
    @(negedge clk);
    vec_take = 1'b1;
    @(negedge clk);
    vec_take = 1'b0;
  endtask

  // With both output entries full and no block in flight, taking one word
  // starts a block, and taking the next one some cycles later starts another
  // once the first has run for that long. Over the sweep of gaps the second
  // start falls in the cycle in which the first block's winner is registered.
  task automatic paced_output(int first_gap, int last_gap);
    vec_paced = 1'b1;
    wait (vec_valid === 1'b1);
    for (int gap = first_gap; gap <= last_gap; gap++) begin
      repeat (200) @(posedge clk);
      take_one_word();
      repeat (gap - 1) @(negedge clk);
      take_one_word();
    end
    vec_paced = 1'b0;
  endtask

  // Frame 0 begins with the output paced, so the current-block buffer fills
  // at once
  task automatic test_pixel_burst();
    fork
      test_frames("burst");
      begin
        wait (frame_started[0]);
        paced_output(58, 74);
      end
    join
    $display("peak blocks ahead of the vector output %0d, pix_ready low runs %0d", peak_blocks_ahead, ready_low_runs);
    if (peak_blocks_ahead < 64)
      report_error($sformatf("current-block buffer never filled: at most %0d blocks ahead", peak_blocks_ahead));
    if (ready_low_runs == 0)
      report_error("pix_ready never held low by a full buffer");
    final_checks(frame_count);
  endtask

  // Every frame also carries pix_start on later beats, which the core ignores
  task automatic test_edges();
    int fixed_starts = 0;
    int beats;

    fetch_jitter = 10;
    request_stall_percent = 10;
    vec_stall_percent = 10;
    vec_stall_longest = 4;
    pixel_gap_percent = 10;
    inner_start_percent = 4;
    test_frames("edges");
    for (int frame = 0; frame < frame_count; frame++) begin
      beats = 8 * frame_blocks(frame);
      fixed_starts += (beats > 9) ? 9 : beats - 1;
    end
    $display("pix_start taken on %0d later beats of a frame, %0d of them on fixed beats", inner_starts_taken, fixed_starts);
    if (inner_starts_taken < fixed_starts)
      report_error($sformatf("pix_start taken on %0d later beats, fewer than the %0d fixed ones", inner_starts_taken, fixed_starts));
    final_checks(frame_count);
  endtask

  // Short fetch round trips and beats dropped between frames
  task automatic test_clamps();
    fetch_latency = 2;
    fetch_jitter = 3;
    pixel_gap_percent = 30;
    loose_beats_between_frames = 3;
    request_stall_percent = 15;
    test_frames("clamps");
    final_checks(frame_count);
  endtask

  // Asserts the core reset in mid-frame with at least the given number of
  // fetches due, and holds those responses back over the reset and the clear.
  task automatic core_reset_in_frame(int frame, int after_words, int min_outstanding, real phase);
    int reset_cycles = 30;
    int due_at_reset;

    wait (expected_frame == frame && expected_word >= after_words);
    for (int waited = 0; outstanding < min_outstanding && waited < 3000; waited++)
      @(posedge clk);
    if (outstanding < min_outstanding)
      report_error($sformatf("no point in frame %0d with %0d fetches outstanding", frame, min_outstanding));

    #(period_ns * phase);
    due_at_reset = outstanding;
    rst_n = 1'b0;
    pixel_abort = 1'b1;
    hold_fetches_over_reset(reset_cycles);
    $display("core reset at block %0d of frame %0d with %0d fetches outstanding, the last due %0d cycles after release",
             expected_word, frame, due_at_reset, last_due - cycle - reset_cycles);
    repeat (reset_cycles) @(posedge clk);
    expected_frame = frame;
    expected_word = 0;
    active_frame = -1;
    pixel_abort = 1'b0;
    #(period_ns * 0.55);
    rst_n = 1'b1;
  endtask

  // Expects a frame again, sent on the set that the core holds, once the
  // vector words before it are all out
  task automatic expect_frame_again(int frame);
    expected_frame = frame;
    expected_word = 0;
    last_frame = frame;
    frame_started[frame] = 1'b0;
    frame_configured[frame] = 1'b1;
    skip_commit[frame] = 1'b1;
  endtask

  // A core reset after the first three beats of a frame, once the frame's
  // first fetches are due. The source then goes on with the rest of the
  // frame, which the core must take and drop whole.
  task automatic core_reset_after_first_beats(int frame, int min_outstanding);
    int reset_cycles = 30;
    int words_before;

    expect_frame_again(frame);
    hold_after_beats = 3;
    fork
      send_frame(frame);
      begin
        wait (source_held);
        for (int waited = 0; outstanding < min_outstanding && waited < 200; waited++)
          @(posedge clk);
        if (outstanding < min_outstanding)
          report_error($sformatf("fewer than %0d fetches outstanding after the first beats of frame %0d",
                                 min_outstanding, frame));
        #(period_ns * 0.3);
        words_before = words_received;
        rst_n = 1'b0;
        hold_fetches_over_reset(reset_cycles);
        $display("core reset after beats 0 to 2 of frame %0d, %0d fetches outstanding", frame, outstanding);
        source_held = 1'b0;
        repeat (reset_cycles) @(posedge clk);
        #(period_ns * 0.55);
        rst_n = 1'b1;
      end
    join
    $display("beats 3 to %0d of frame %0d taken after the reset, %0d vector words since",
             8 * frame_blocks(frame) - 1, frame, words_received - words_before);
    if (words_received != words_before)
      report_error($sformatf("%0d vector words for a frame cut after its first beats", words_received - words_before));
  endtask

  // A core reset that spans one or two clock edges, 0.3 of a period before
  // an edge at which the port offers a request with its queue full behind it.
  // The arbiter stalls for three edges first, so that the queue fills. The
  // port still offers requests after the reset has ended, up to the third
  // edge, and the core must count them and drop their responses too. With
  // two edges the arbiter also stalls at the second, which leaves a request
  // in the queue that a later fetch stop would offer at the fourth edge.
  task automatic short_core_reset(int frame, int after_words, int min_due, int edges);
    bit found = 1'b0;
    int due_at_reset;
    int block_at_reset;
    logic [31:0] data;

    wait (expected_frame == frame && expected_word >= after_words);
    for (int tries = 0; tries < 5000 && !found; tries++) begin
      @(posedge clk);
      found = (ref_req_valid === 1'b1 && fetch_queue.size() >= min_due);
    end
    ready_low_from = cycle + 1;
    ready_low_to = cycle + 4;
    repeat (4) @(posedge clk);
    #(period_ns * 0.7);
    found = found && (ref_req_valid === 1'b1 && ready_decided);
    if (!found)
      report_error($sformatf("no handshake in frame %0d with %0d responses due", frame, min_due));

    due_at_reset = fetch_queue.size();
    block_at_reset = expected_word;
    requests_in_reset = 0;
    requests_after_release = 0;
    old_returned_in_reset = 0;
    old_returned_after = 0;
    if (edges == 2) begin
      ready_low_from = cycle;
      ready_low_to = cycle + 1;
    end
    rst_n = 1'b0;
    pixel_abort = 1'b1;
    hold_fetches_over_reset(edges);
    repeat (edges) @(posedge clk);
    expected_frame = frame;
    expected_word = 0;
    #(period_ns * 0.55);
    rst_n = 1'b1;
    pixel_abort = 1'b0;

    // requests taken up to the third edge still belong to the frame
    repeat (4) @(posedge clk);
    active_frame = -1;
    $display("core reset of %0d edges at block %0d of frame %0d, %0d responses due, %0d requests taken in the fetch stop, %0d of them after the release",
             edges, block_at_reset, frame, due_at_reset, requests_in_reset, requests_after_release);
    if (requests_after_release == 0)
      report_error($sformatf("no request taken after a core reset of %0d edges had ended", edges));

    // the cleared count reaches the ring within four ring cycles
    repeat (4) @(posedge ring_clk);
    ring_read(ADDR_FRAME_COUNT, data);
    if (data[15:0] !== 16'd0)
      report_error($sformatf("FRAME_COUNT %0d after a core reset of %0d edges", data[15:0], edges));
  endtask

  // Frame 1 repeats frame 0's set, so it runs with no commit. It is cut by a
  // core reset while fetches are due, then sent again whole. Frame 2 has a new
  // set and is cut the same way at another phase of the block schedule, and
  // then once more after its first three beats.
  task automatic test_reset_core();
    logic [31:0] data;

    fetch_latency = 40;
    load_case("reset");
    power_on();
    run_frames(0, 0);

    skip_commit[1] = 1'b1;
    last_frame = 1;
    frame_configured[1] = 1'b1;
    fork
      send_frame(1);
    join_none
    core_reset_in_frame(1, 12, 12, 0.3);

    // a pixel beat and a ring access at once after the reset ends
    fork
      send_loose_beats(int'(frame_config(1, 6)) + 8 * 14, 20);
      begin
        ring_read(ADDR_FRAME_COUNT, data);
        if (data[15:0] !== 16'd0)
          report_error($sformatf("FRAME_COUNT %0d after core reset", data[15:0]));
        ring_expect(ADDR_FRAME_SIZE, frame_config(0, 0));
      end
    join

    send_frame(1);
    wait_frames_done(1);

    last_frame = 2;
    fork
      run_frames(2, 2);
      core_reset_in_frame(2, 21, 6, 0.8);
    join_any
    wait (rst_n);
    send_loose_beats(int'(frame_config(2, 6)) + 8 * 30, 9);
    send_frame(2);
    wait_frames_done(2);

    core_reset_after_first_beats(2, 12);
    expect_frame_again(2);
    send_frame(2);
    wait_frames_done(2);

    // core resets of one and two clock edges, each followed by frame 2 whole
    for (int edges = 1; edges <= 2; edges++) begin
      expect_frame_again(2);
      fork
        send_frame(2);
      join_none
      short_core_reset(2, 6 + 8 * edges, 8, edges);
      send_frame(2);
      wait_frames_done(2);
      $display("old responses back: %0d", old_returned_in_reset + old_returned_after);
      if (old_unseen != 0)
        report_error($sformatf("%0d responses from before the core reset never came back", old_unseen));
    end
    final_checks(1);
  endtask

  // Asserts the core reset a set time before an edge at which the port offers
  // a request and the arbiter takes it, with at least min_due responses due.
  // The arbiter first stalls for three edges, so that the port's queue is
  // full at that edge, and again from the second to the fifth edge after it.
  // A port that still offered a request after the third edge would be seen.
  task automatic core_reset_before_handshake(int frame, int after_words, int min_due, realtime lead);
    int reset_cycles = 30;
    bit found = 1'b0;
    int due_at_reset;

    wait (expected_frame == frame && expected_word >= after_words);
    for (int tries = 0; tries < 5000 && !found; tries++) begin
      @(posedge clk);
      found = (ref_req_valid === 1'b1 && fetch_queue.size() >= min_due);
    end
    ready_low_from = cycle + 1;
    ready_low_to = cycle + 4;
    repeat (4) @(posedge clk);
    #(period_ns - lead);
    found = found && (ref_req_valid === 1'b1 && ready_decided);
    if (!found)
      report_error($sformatf("no handshake in frame %0d with %0d responses due", frame, min_due));

    due_at_reset = fetch_queue.size();
    requests_in_reset = 0;
    old_returned_in_reset = 0;
    old_returned_after = 0;
    ready_low_from = cycle;
    ready_low_to = cycle + 4;
    rst_n = 1'b0;
    pixel_abort = 1'b1;
    hold_fetches_over_reset(reset_cycles);
    @(posedge clk);
    @(negedge clk);
    if (requests_in_reset != 1)
      report_error($sformatf("%0d requests taken at the edge after the core reset, expected 1", requests_in_reset));
    repeat (reset_cycles) @(posedge clk);
    $display("core reset %0.3f ns before a fetch handshake at block %0d of frame %0d, %0d responses due, %0d requests taken in the reset",
             lead, expected_word, frame, due_at_reset, requests_in_reset);
    expected_frame = frame;
    expected_word = 0;
    active_frame = -1;
    pixel_abort = 1'b0;
    #(period_ns * 0.55);
    rst_n = 1'b1;
  endtask

  // The ring reset falls with at least min_due fetches outstanding, and the
  // core reset follows while the ring is still in reset. No response comes
  // back between the two, and the held ones return during the core reset and
  // after it.
  task automatic overlapping_resets(int frame, int after_words, int min_due);
    int ring_lead = 12;
    int reset_cycles = 100;
    int due_at_ring_reset;
    longint reset_cycle;

    wait (expected_frame == frame && expected_word >= after_words);
    for (int waited = 0; outstanding < min_due && waited < 3000; waited++)
      @(posedge clk);
    if (outstanding < min_due)
      report_error($sformatf("no point in frame %0d with %0d fetches outstanding", frame, min_due));

    ring_lock();
    #(period_ns * 0.4);
    due_at_ring_reset = outstanding;
    ring_rst_n = 1'b0;
    foreach (fetch_queue[i])
      if (fetch_queue[i].due < cycle + ring_lead + 4)
        fetch_queue[i].due = cycle + ring_lead + 4;
    if (last_due < cycle + ring_lead + 4)
      last_due = cycle + ring_lead + 4;
    repeat (ring_lead) @(posedge clk);

    #(period_ns * 0.6);
    rst_n = 1'b0;
    reset_cycle = cycle;
    pixel_abort = 1'b1;
    hold_fetches_over_reset(reset_cycles);
    old_returned_in_reset = 0;
    old_returned_after = 0;
    $display("ring reset with %0d fetches outstanding, core reset %0d cycles later with %0d due",
             due_at_ring_reset, ring_lead, old_unseen);
    repeat (3) @(posedge ring_clk);
    #13.0;
    ring_rst_n = 1'b1;
    ring_unlock();

    wait (cycle >= reset_cycle + reset_cycles);
    expected_frame = frame;
    expected_word = 0;
    active_frame = -1;
    pixel_abort = 1'b0;
    #(period_ns * 0.55);
    rst_n = 1'b1;
  endtask

  // Loads another case in the middle of a run and clears the frame records
  task automatic switch_case(string name);
    load_case(name);
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_started[frame] = 1'b0;
      frame_configured[frame] = 1'b0;
      skip_commit[frame] = 1'b0;
    end
    expected_frame = 0;
    expected_word = 0;
    last_frame = -1;
    active_frame = -1;
  endtask

  // Asserts the power-on reset alone, with rst_n and ring_rst_n high, once at
  // least min_due fetches are outstanding. The arbiter is reset with it and
  // drops every request and response in flight. The caller holds the ring.
  longint power_on_release_cycle = 0;

  task automatic power_on_reset_alone(int min_due, real fall_phase, int low_cycles, real rise_phase);
    int due_at_reset;

    for (int waited = 0; outstanding < min_due && waited < 3000; waited++)
      @(posedge clk);
    if (outstanding < min_due)
      report_error($sformatf("no point in frame %0d with %0d fetches outstanding", expected_frame, min_due));

    #(period_ns * fall_phase);
    due_at_reset = outstanding;
    por_n = 1'b0;
    pixel_abort = 1'b1;
    active_frame = -1;
    repeat (low_cycles) @(posedge clk);
    $display("power-on reset alone at block %0d of frame %0d with %0d fetches outstanding, held %0d cycles",
             expected_word, expected_frame, due_at_reset, low_cycles);
    pixel_abort = 1'b0;
    #(period_ns * rise_phase);
    por_n = 1'b1;
    power_on_release_cycle = cycle;
  endtask

  // Frame 0 is sent again and paused after block 5, set B (frame 2's) is
  // written and committed, and a refused BIST start sets STATUS bit 8. Once
  // the frame goes on with fetches outstanding, the power-on reset falls
  // alone. From the first cycle after its release the source offers frame 1
  // with no commit, and the ring reads back every register.
  task automatic test_power_on_alone();
    logic [31:0] status;

    switch_case("power_on");
    run_frames(0, 0);

    expect_frame_again(0);
    hold_after_beats = 8 * 6;
    fork
      send_frame(0);
      begin
        wait (source_held);
        write_set(2);
        ring_write(ADDR_CONTROL, 32'h1);
        ring_write(ADDR_CONTROL, 32'h2);
        ring_read(ADDR_STATUS, status);
        if ((status & 32'h10B) !== 32'h103)
          report_error($sformatf("STATUS %08h before the power-on reset, expected commit pending, busy and start refused", status));

        // Three frames have finished since the last core reset, the third
        // some 90 ring cycles before this read.
        ring_read(ADDR_FRAME_COUNT, status);
        if (status[15:0] !== 16'd3)
          report_error($sformatf("FRAME_COUNT %0d during the repeat of frame 0, with 3 frames finished since the last core reset",
                                 status[15:0]));
        ring_lock();
        source_held = 1'b0;
        power_on_reset_alone(16, 0.45, 20, 0.62);
      end
    join

    // frame 1 on the reset values, and every register read from the ring's
    // first cycle out of reset
    expected_frame = 1;
    expected_word = 0;
    last_frame = 1;
    frame_configured[1] = 1'b1;
    skip_commit[1] = 1'b1;
    first_beat_cycle = -1;
    fork
      send_frame(1);
      begin
        @(posedge ring_clk);
        ring_unlock();
        ring_expect(ADDR_FRAME_SIZE, 32'h87F0);
        ring_expect(ADDR_STATUS, 32'h0, 32'h119);
        ring_expect(ADDR_REF_BASE, 32'h0);
        ring_expect(ADDR_REF_STRIDE, 32'd240);
        ring_expect(ADDR_FIELD_BASE, 32'h0);
        ring_expect(ADDR_FIELD_STRIDE, 32'd120);
        ring_expect(ADDR_COST_WEIGHTS, 32'h0801);
        ring_expect(ADDR_FRAME_COUNT, 32'h0);
        ring_expect(ADDR_BIST_RESULT, 32'h0);
        ring_expect(ADDR_ID, 32'h4D45_0001);
      end
      core_reset_in_frame(1, 20, 8, 0.45);
    join
    $display("first beat of frame 1 taken %0d cycles after the power-on reset was released", first_beat_cycle - power_on_release_cycle);
    if (first_beat_cycle - power_on_release_cycle < FIELD_CLEAR_CYCLES + 2)
      report_error("first beat taken before the field-row clear after the power-on reset could end");

    // set B written again and committed, then frame 2 whole
    expected_frame = 2;
    expected_word = 0;
    run_frames(2, 2);
    final_checks(1);
  endtask

  // Frame 1 repeats frame 0's set and is cut six times, each time with
  // responses due: by a core reset before a fetch handshake at five phases
  // against the clock edge, then by a ring reset and an overlapping core
  // reset. Each time it is then sent again whole. The run ends with the
  // power-on reset alone.
  task automatic test_reset_fetch();
    realtime leads [5] = '{2.0, 0.3, 3.6, 5.0, 6.9};
    int after_words [5] = '{4, 10, 16, 22, 7};

    fetch_latency = 40;
    load_case("reset");
    power_on();
    run_frames(0, 0);

    foreach (leads[i]) begin
      expect_frame_again(1);
      fork
        send_frame(1);
      join_none
      core_reset_before_handshake(1, after_words[i], 8, leads[i]);
      send_frame(1);
      wait_frames_done(1);
      $display("old responses back: %0d during the core reset, %0d after", old_returned_in_reset, old_returned_after);
      if (old_unseen != 0)
        report_error($sformatf("%0d responses from before the core reset never came back", old_unseen));
    end

    expect_frame_again(1);
    fork
      send_frame(1);
    join_none
    overlapping_resets(1, 4, 20);
    send_frame(1);
    wait_frames_done(1);
    $display("old responses back: %0d during the resets, %0d after", old_returned_in_reset, old_returned_after);
    if (old_returned_in_reset == 0 || old_returned_after == 0)
      report_error("the held responses did not come back both during the resets and after");
    if (old_unseen != 0)
      report_error($sformatf("%0d responses from before the core reset never came back", old_unseen));

    run_frames(2, 2);
    final_checks(2);

    test_power_on_alone();
  endtask

  // A core reset in pass 2 of a block's last candidate slot. With blocks back to
  // back and vec_ready high, that pass runs 30 to 37 cycles after a vector word is
  // taken (measured on the RTL), so the reset falls 33 cycles after one.
  localparam int LAST_PASS2_DELAY = 33;

  task automatic test_reset_pass2();
    fetch_latency = 20;
    load_case("reset");
    power_on();
    run_frames(0, 0);

    skip_commit[1] = 1'b1;
    last_frame = 1;
    frame_configured[1] = 1'b1;
    fork
      send_frame(1);
    join_none
    wait (expected_frame == 1 && expected_word >= 10);
    @(posedge clk iff (vec_valid === 1'b1 && vec_ready === 1'b1));
    repeat (LAST_PASS2_DELAY) @(posedge clk);
    core_reset_in_frame(1, 0, 0, 0.3);

    send_frame(1);
    wait_frames_done(1);
    final_checks(1);
  endtask

  // A ring reset alone in the middle of a frame clears the ring's copy of
  // FRAME_COUNT. At an odd count the copy is loaded again at once, at an even
  // count only at the frame's end, so it reads 0 until then. The first read
  // starts in the ring's first cycle out of reset.
  task automatic frame_count_after_ring_reset(int frame, int after_words);
    logic [31:0] data;
    logic [15:0] expected;

    wait (expected_frame == frame && expected_word >= after_words);
    ring_lock();
    @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #13.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_unlock();

    expected = (frame % 2 == 1) ? 16'(frame) : 16'd0;
    ring_read(ADDR_FRAME_COUNT, data);
    $display("FRAME_COUNT %0d in the first ring cycle after a ring reset at block %0d of frame %0d",
             data[15:0], expected_word, frame);
    if (expected_frame != frame)
      report_error($sformatf("FRAME_COUNT read after the ring reset in frame %0d ended after the frame", frame));
    else if (data[15:0] !== expected)
      report_error($sformatf("FRAME_COUNT %0d just after a ring reset in frame %0d, expected %0d",
                             data[15:0], frame, expected));

    // even count: still 0 later in the frame
    if (frame % 2 == 0) begin
      wait (expected_frame != frame || expected_word >= after_words + 12);
      ring_read(ADDR_FRAME_COUNT, data);
      if (expected_frame != frame)
        report_error($sformatf("second FRAME_COUNT read after the ring reset in frame %0d ended after the frame", frame));
      else if (data[15:0] !== 16'd0)
        report_error($sformatf("FRAME_COUNT %0d at block %0d of frame %0d after a ring reset, expected 0",
                               data[15:0], expected_word, frame));
    end

    // the frame's end is followed within four ring cycles
    wait (expected_frame > frame);
    repeat (4) @(posedge ring_clk);
    ring_read(ADDR_FRAME_COUNT, data);
    if (data[15:0] !== 16'(frame + 1))
      report_error($sformatf("FRAME_COUNT %0d after frame %0d ended, expected %0d", data[15:0], frame, frame + 1));
  endtask

  // A ring reset cuts a ring write in mid-frame while a commit is pending.
  task automatic test_reset_ring();
    logic [7:0] sent [8];
    load_case("reset");
    power_on();
    last_frame = 0;
    fork
      run_frames(0, 0);
      begin
        wait (expected_frame == 0 && expected_word >= 2);
        write_set(2);
        ring_write(ADDR_CONTROL, 32'h1);
        ring_expect(ADDR_STATUS, 32'h3, 32'h3);

        ring_lock();
        frame_bytes(8'h21, ADDR_FRAME_SIZE, 32'h0000_0101, sent);
        for (int i = 0; i < 3; i++) begin
          @(posedge ring_clk);
          ring_in_frame <= #(DRIVE_DELAY) 1'b1;
          ring_in_data <= #(DRIVE_DELAY) sent[i];
        end
        #7.0;
        if (expected_frame != 0)
          report_error("frame 0 finished before the ring reset");
        ring_rst_n = 1'b0;
        for (int i = 3; i < 6; i++) begin
          @(posedge ring_clk);
          ring_in_data <= #(DRIVE_DELAY) sent[i];
        end
        @(posedge ring_clk);
        ring_in_frame <= #(DRIVE_DELAY) 1'b0;
        #13.0;
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_unlock();

        // first cycle out of reset, behind the two-stage synchronizer
        ring_expect(ADDR_ID, 32'h4D45_0001);
        ring_expect(ADDR_FRAME_SIZE, 32'h87F0);
        ring_expect(ADDR_REF_BASE, 32'h0);
        ring_expect(ADDR_REF_STRIDE, 32'd240);
        ring_expect(ADDR_FIELD_BASE, 32'h0);
        ring_expect(ADDR_FIELD_STRIDE, 32'd120);
        ring_expect(ADDR_COST_WEIGHTS, 32'h0801);
        ring_expect(ADDR_STATUS, 32'h0, 32'h1);
      end
    join

    skip_commit[1] = 1'b1;
    fork
      run_frames(1, 1);
      frame_count_after_ring_reset(1, 6);
    join
    fork
      run_frames(2, 2);
      frame_count_after_ring_reset(2, 6);
    join
    final_checks(3);
  endtask

  task automatic check_register_file();
    logic [31:0] data;
    logic [7:0] missing [5] = '{8'h2C, 8'h30, 8'h0D, 8'h80, 8'hFC};
    ring_expect(ADDR_ID, 32'h4D45_0001);
    ring_expect(ADDR_CONTROL, 32'h0);
    ring_expect(ADDR_STATUS, 32'h0);
    ring_expect(ADDR_FRAME_SIZE, 32'h87F0);
    ring_expect(ADDR_REF_BASE, 32'h0);
    ring_expect(ADDR_REF_STRIDE, 32'd240);
    ring_expect(ADDR_FIELD_BASE, 32'h0);
    ring_expect(ADDR_FIELD_STRIDE, 32'd120);
    ring_expect(ADDR_COST_WEIGHTS, 32'h0801);
    ring_expect(ADDR_BIST_RESULT, 32'h0);
    ring_expect(ADDR_FRAME_COUNT, 32'h0);

    ring_write(ADDR_FRAME_SIZE, 32'h5AC3);
    ring_write(ADDR_REF_BASE, 32'hABCDEF);
    ring_write(ADDR_REF_STRIDE, 32'h9876);
    ring_write(ADDR_FIELD_BASE, 32'h13579B);
    ring_write(ADDR_FIELD_STRIDE, 32'h2468);
    ring_write(ADDR_COST_WEIGHTS, 32'h0F0A);
    ring_expect(ADDR_FRAME_SIZE, 32'h5AC3);
    ring_expect(ADDR_REF_BASE, 32'hABCDEF);
    ring_expect(ADDR_REF_STRIDE, 32'h9876);
    ring_expect(ADDR_FIELD_BASE, 32'h13579B);
    ring_expect(ADDR_FIELD_STRIDE, 32'h2468);
    ring_expect(ADDR_COST_WEIGHTS, 32'h0F0A, 32'h0F0F);

    // read-only and missing registers
    ring_write(ADDR_ID, 32'h1234_5678);
    ring_expect(ADDR_ID, 32'h4D45_0001);
    ring_write(ADDR_FRAME_COUNT, 32'h0000_00FF);
    ring_expect(ADDR_FRAME_COUNT, 32'h0);
    ring_write(ADDR_BIST_RESULT, 32'h0000_00FF);
    ring_expect(ADDR_BIST_RESULT, 32'h0);
    for (int i = 0; i < 5; i++) begin
      ring_write(missing[i], 32'hFFFF_FFFF);
      ring_expect(missing[i], 32'h0);
    end
    ring_expect(ADDR_FRAME_SIZE, 32'h5AC3);

    // frames for other nodes or already answered
    ring_pass(8'h22, ADDR_FRAME_SIZE, 32'h1111);
    ring_pass(8'h42, ADDR_FRAME_SIZE, 32'h2222);
    ring_pass(8'hA1, ADDR_FRAME_SIZE, 32'h3333);
    ring_pass(8'hC1, ADDR_FRAME_SIZE, 32'h4444);
    ring_pass(8'h01, ADDR_FRAME_SIZE, 32'h5555);
    ring_pass(8'h61, ADDR_FRAME_SIZE, 32'h6666);
    ring_pass(8'h3F, ADDR_FRAME_SIZE, 32'h7777);
    ring_pass(8'h20, ADDR_FRAME_SIZE, 32'h8888, 8);
    ring_expect(ADDR_FRAME_SIZE, 32'h5AC3);

    // short frames write nothing, long frames pass their tail
    ring_write(ADDR_FRAME_SIZE, 32'h0102, 5);
    ring_expect(ADDR_FRAME_SIZE, 32'h5AC3);
    ring_write(ADDR_FRAME_SIZE, 32'h0203, 8);
    ring_expect(ADDR_FRAME_SIZE, 32'h0203);
    ring_read(ADDR_ID, data, 8);
    if (data !== 32'h4D45_0001)
      report_error($sformatf("ID read in a long frame %08h", data));
  endtask

  // Frame 0 runs on set A. Half of set B is written before frame 1 starts and
  // the rest after, with the commit, so frame 1 still runs on A and frame 2 on B.
  task automatic test_ring();
    logic [31:0] status;
    load_case("ring");
    power_on();
    check_register_file();

    last_frame = 0;
    fork
      run_frames(0, 0);
      begin
        wait (frame_started[0]);
        wait_commit_taken();
        ring_expect(ADDR_STATUS, 32'h2, 32'h3);
        ring_write(ADDR_FRAME_SIZE, frame_config(2, 0));
        ring_write(ADDR_REF_BASE, frame_config(2, 1));
        ring_write(ADDR_REF_STRIDE, frame_config(2, 2));
      end
    join
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STATUS, 32'h0, 32'h3);
    ring_expect(ADDR_FRAME_COUNT, 32'd1, 32'hFFFF);

    last_frame = 1;
    frame_configured[1] = 1'b1;
    skip_commit[1] = 1'b1;
    fork
      send_frame(1);
      begin
        wait (frame_started[1]);
        ring_write(ADDR_FIELD_BASE, frame_config(2, 3));
        ring_write(ADDR_FIELD_STRIDE, frame_config(2, 4));
        ring_write(ADDR_COST_WEIGHTS, frame_config(2, 5));
        ring_write(ADDR_CONTROL, 32'h1);
        ring_expect(ADDR_CONTROL, 32'h0);
        ring_read(ADDR_STATUS, status);
        if (status[0] !== 1'b1 || (expected_frame == 1 && status[1] !== 1'b1))
          report_error($sformatf("STATUS %08h with a commit pending during frame 1", status));

        // later writes and a second commit leave the held copy alone
        ring_write(ADDR_REF_BASE, 32'h00F0F0);
        ring_write(ADDR_CONTROL, 32'h1);
        ring_expect(ADDR_REF_BASE, 32'h00F0F0);
        ring_expect(ADDR_STATUS, 32'h1, 32'h1);
      end
    join
    wait_frames_done(1);

    // Set A (frame 1's) is committed during frame 2, and the reference base of
    // set B (frame 2's) is written before frame 1 is sent again
    last_frame = 2;
    frame_configured[2] = 1'b1;
    fork
      send_frame(2);
      begin
        wait (frame_started[2]);
        wait_commit_taken();
        ring_expect(ADDR_REF_BASE, 32'h00F0F0);
        write_set(1);
        ring_write(ADDR_CONTROL, 32'h1);
        ring_read(ADDR_STATUS, status);
        if (expected_frame != 2)
          report_error("frame 2 finished before set A was committed");
        else if (status[1:0] !== 2'b11)
          report_error($sformatf("STATUS %08h with set A pending during frame 2", status));
        ring_write(ADDR_REF_BASE, frame_config(2, 1));
      end
    join
    wait_frames_done(2);
    ring_expect(ADDR_REF_BASE, frame_config(2, 1));
    ring_expect(ADDR_STATUS, 32'h1, 32'h3);

    // frame 1 again, wholly on set A
    expect_frame_again(1);
    fork
      send_frame(1);
      begin
        wait (frame_started[1]);
        repeat (8) @(posedge ring_clk);
        ring_read(ADDR_STATUS, status);
        $display("STATUS %08h after the start of frame 1 on set A", status);
        if (expected_frame != 1)
          report_error("frame 1 finished before STATUS was read");
        else if (status[1:0] !== 2'b10)
          report_error($sformatf("STATUS %08h after the frame start took set A", status));
      end
    join
    wait_frames_done(1);

    // the rest of set B and its commit, then frame 2 again on B
    ring_write(ADDR_FRAME_SIZE, frame_config(2, 0));
    ring_write(ADDR_REF_STRIDE, frame_config(2, 2));
    ring_write(ADDR_FIELD_BASE, frame_config(2, 3));
    ring_write(ADDR_FIELD_STRIDE, frame_config(2, 4));
    ring_write(ADDR_COST_WEIGHTS, frame_config(2, 5));
    ring_write(ADDR_CONTROL, 32'h1);
    ring_expect(ADDR_STATUS, 32'h1, 32'h1);
    expect_frame_again(2);
    send_frame(2);
    wait_frames_done(2);
    final_checks(5);
  endtask

  task automatic wait_bist_done(output logic [31:0] status);
    ring_read(ADDR_STATUS, status);
    while (!status[3] || status[2]) begin
      repeat (20) @(posedge ring_clk);
      ring_read(ADDR_STATUS, status);
    end
  endtask

  // Two BIST_START writes one idle ring cycle apart. The second arrives a few ring
  // cycles after the first has started BIST, so it must be refused.
  task automatic bist_start_twice();
    logic [7:0] sent [8];
    logic [7:0] expected;
    frame_bytes(8'h21, ADDR_CONTROL, 32'h2, sent);
    ring_lock();
    ring_returned.delete();
    for (int copy = 0; copy < 2; copy++) begin
      for (int i = 0; i < 6; i++) begin
        @(posedge ring_clk);
        ring_in_frame <= #(DRIVE_DELAY) 1'b1;
        ring_in_data <= #(DRIVE_DELAY) sent[i];
      end
      @(posedge ring_clk);
      ring_in_frame <= #(DRIVE_DELAY) 1'b0;
      ring_in_data <= #(DRIVE_DELAY) 8'h00;
    end
    repeat (2) @(posedge ring_clk);
    ring_unlock();

    if (ring_returned.size() != 12)
      report_error($sformatf("two BIST_START frames came back with %0d bytes", ring_returned.size()));
    for (int i = 0; i < 12 && i < ring_returned.size(); i++) begin
      expected = (i % 6 == 0) ? 8'hA1 : sent[i % 6];
      if (ring_returned[i] !== expected)
        report_error($sformatf("BIST_START pair: byte %0d came back %02h, expected %02h", i, ring_returned[i], expected));
    end
  endtask

  // Waits until the source has stopped after the given number of blocks,
  // their vector words have left and no fetch is due, then writes BIST_START.
  // The frame is not over, so the start must be refused.
  task automatic bist_start_in_pause(int frame, int blocks);
    logic [31:0] status;

    wait (source_held);
    wait (expected_frame == frame && expected_word == blocks && outstanding == 0 && fetch_queue.size() == 0);
    repeat (20) @(posedge clk);
    ring_expect(ADDR_STATUS, 32'h002, 32'h106);
    ring_write(ADDR_CONTROL, 32'h2);
    ring_read(ADDR_STATUS, status);
    $display("BIST_START in a pause after block %0d of frame %0d: STATUS %08h", blocks - 1, frame, status);
    if ((status & 32'h106) !== 32'h102)
      report_error($sformatf("STATUS %08h after BIST_START in a pause of frame %0d", status, frame));
    repeat (300) @(posedge clk);
    ring_expect(ADDR_STATUS, 32'h102, 32'h106);
    if (expected_word != blocks || outstanding != 0)
      report_error("vector words or fetches during the pause");
    source_held = 1'b0;
  endtask

  // BIST runs while idle with frame 1 already offered, and is refused when started
  // during BIST, during frame 2 and in a pause of frame 2.
  task automatic test_bist();
    logic [31:0] status;
    longint start_cycle;
    longint accept_cycle;

    load_case("small");
    power_on();
    run_frames(0, 0);
    repeat (20) @(posedge clk);

    ring_write(ADDR_CONTROL, 32'h2);
    start_cycle = cycle;
    ring_read(ADDR_STATUS, status);
    if (status[2] !== 1'b1 || status[1] !== 1'b0)
      report_error($sformatf("STATUS %08h just after BIST_START", status));
    ring_write(ADDR_CONTROL, 32'h2);
    ring_expect(ADDR_STATUS, 32'h104, 32'h104);

    // frame 1 is set up and offered while BIST runs
    last_frame = 1;
    fork
      begin
        write_set(1);
        ring_write(ADDR_CONTROL, 32'h1);
        frame_configured[1] = 1'b1;
      end
      begin
        wait (frame_configured[1]);
        first_beat_cycle = -1;
        send_frame(1);
      end
      begin
        wait_bist_done(status);
        if (status[4] !== 1'b0)
          report_error($sformatf("BIST failed, STATUS %08h", status));
        ring_expect(ADDR_BIST_RESULT, 32'h0, 32'hFF);
        ring_write(ADDR_STATUS, 32'h100);
        ring_expect(ADDR_STATUS, 32'h0, 32'h100);
      end
    join
    wait_frames_done(1);
    accept_cycle = first_beat_cycle;
    $display("BIST start at cycle %0d, first beat of frame 1 taken at cycle %0d", start_cycle, accept_cycle);
    // start_cycle is taken a little after the start reached the ring, hence the margin
    if (accept_cycle - start_cycle < MARCH_CYCLES + FIELD_CLEAR_CYCLES - 20)
      report_error($sformatf("pixel beat taken %0d cycles after BIST_START, before a March C- run and the clear could end",
                             accept_cycle - start_cycle));

    // A start while frame 2 runs is refused, and so is one in a pause of the
    // pixel input after block 8 (2, 1)
    last_frame = 2;
    hold_after_beats = 8 * 9;
    fork
      run_frames(2, 2);
      begin
        wait (frame_started[2]);
        wait (expected_frame == 2 && expected_word >= 3);
        ring_write(ADDR_CONTROL, 32'h2);
        ring_expect(ADDR_STATUS, 32'h102, 32'h106);
        ring_write(ADDR_STATUS, 32'h100);
        bist_start_in_pause(2, 9);
      end
    join
    ring_write(ADDR_STATUS, 32'h100);
    ring_expect(ADDR_STATUS, 32'h0, 32'h104);

    // one run from a pair of starts
    bist_start_twice();
    ring_expect(ADDR_STATUS, 32'h104, 32'h104);
    wait_bist_done(status);
    if (status[4] !== 1'b0)
      report_error($sformatf("BIST from a pair of starts failed, STATUS %08h", status));
    ring_write(ADDR_STATUS, 32'h100);
    ring_expect(ADDR_STATUS, 32'h8, 32'h11F);
    final_checks(3);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "slow_fetch": test_slow_fetch();
      "backpressure": test_backpressure();
      "pixel_burst": test_pixel_burst();
      "edges": test_edges();
      "clamps": test_clamps();
      "reset_core": test_reset_core();
      "reset_pass2": test_reset_pass2();
      "reset_fetch": test_reset_fetch();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "bist": test_bist();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d vector words checked, %0d errors, %0d cycles, %0.1f us", test_name, words_received,
             errors, cycle, $realtime / 1000.0);
    if (errors == 0 && words_received > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
