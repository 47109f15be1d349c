// Four-state check that no control output is unknown once reset has acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real RING_PERIOD = 50.0;

  // Cycles of the run: inputs known, checks on, resets released
  localparam int KNOWN_CYCLE = 4;
  localparam int CHECK_CYCLE = 8;
  localparam int RELEASE_CYCLE = 24;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic por_n = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void report_unknown(string what);
    report_error({what, " unknown"});
  endfunction

  logic scan_en = 1'bx;
  logic test_mode = 1'bx;

`ifdef PARTITION_LEVEL

  // partition
  logic blk_start = 1'bx;
  logic [7:0] blk_x = 'x;
  logic win_valid = 1'bx;
  logic win_bank = 1'bx;
  logic [7:0] win_addr = 'x;
  logic [63:0] win_data = 'x;
  logic cur_valid = 1'bx;
  logic [2:0] cur_row = 'x;
  logic [63:0] cur_data = 'x;
  logic cand_valid = 1'bx;
  logic [1:0] cand_slot = 'x;
  logic [5:0] cand_dx = 'x;
  logic [4:0] cand_dy = 'x;
  logic [3:0] cand_index = 'x;
  logic [3:0] cfg_sad_weight = 'x;
  logic [3:0] cfg_census_weight = 'x;
  logic bist_start = 1'bx;
  logic [3:0] scan_in = 'x;
  logic score_valid;
  logic [18:0] score_cost;
  logic [5:0] score_dx;
  logic [4:0] score_dy;
  logic [7:0] score_gain;
  logic [8:0] score_offset;
  logic [3:0] score_index;
  logic bist_done;
  logic bist_fail;
  logic [3:0] scan_out;

  candidate_scorer dut (
    .clk(clk),
    .rst_n(rst_n),
    .blk_start(blk_start),
    .blk_x(blk_x),
    .win_valid(win_valid),
    .win_bank(win_bank),
    .win_addr(win_addr),
    .win_data(win_data),
    .cur_valid(cur_valid),
    .cur_row(cur_row),
    .cur_data(cur_data),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_dx(cand_dx),
    .cand_dy(cand_dy),
    .cand_index(cand_index),
    .cfg_sad_weight(cfg_sad_weight),
    .cfg_census_weight(cfg_census_weight),
    .score_valid(score_valid),
    .score_cost(score_cost),
    .score_dx(score_dx),
    .score_dy(score_dy),
    .score_gain(score_gain),
    .score_offset(score_offset),
    .score_index(score_index),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // output checks
  int scores_seen = 0;

  always @(negedge clk) begin
    if (cycle >= CHECK_CYCLE) begin
      if ($isunknown(score_valid))
        report_unknown("score_valid");
      if ($isunknown(bist_done))
        report_unknown("bist_done");
      if ($isunknown(bist_fail))
        report_unknown("bist_fail");
      if (score_valid === 1'b1 && $isunknown({score_cost, score_dx, score_dy, score_gain, score_offset, score_index}))
        report_unknown("score data while score_valid");
      if (score_valid === 1'b1)
        scores_seen++;
    end
  end

  task automatic drive_idle();
    blk_start <= 1'b0;
    win_valid <= 1'b0;
    cur_valid <= 1'b0;
    cand_valid <= 1'b0;
    bist_start <= 1'b0;
  endtask

  // Both banks are written whole before the first block, since a read of an
  // unwritten word is rightly unknown.
  task automatic fill_banks();
    for (int address = 0; address < 512; address++) begin
      @(posedge clk);
      win_valid <= #1 1'b1;
      win_bank <= #1 address[8];
      win_addr <= #1 address[7:0];
      win_data <= #1 {$urandom, $urandom};
    end
    @(posedge clk);
    win_valid <= #1 1'b0;
  endtask

  // One block: rows and candidates in the previous block's slack, blk_start 64 cycles apart
  task automatic run_block(int block);
    for (int step = 0; step < 64; step++) begin
      @(posedge clk);
      blk_start <= #1 (step == 63);
      blk_x <= #1 8'(block);
      cur_valid <= #1 (step >= 48 && step < 56);
      cur_row <= #1 3'(step - 48);
      cur_data <= #1 {$urandom, $urandom};
      cand_valid <= #1 (step >= 56 && step < 59);
      cand_slot <= #1 2'(step - 56);
      cand_dx <= #1 6'($urandom_range(32) - 16);
      cand_dy <= #1 5'($urandom_range(16) - 8);
      cand_index <= #1 4'($urandom_range(11));
      // window writes only in cycles that the block schedule leaves free
      win_valid <= #1 ((step % 16) >= 7 && (step % 16) <= 14 && step < 47) ? 1'($urandom_range(1)) : 1'b0;
      win_bank <= #1 1'($urandom_range(1));
      win_addr <= #1 8'($urandom);
      win_data <= #1 {$urandom, $urandom};
    end
  endtask

  initial begin
    repeat (KNOWN_CYCLE) @(posedge clk);
    scan_en <= #1 1'b0;
    test_mode <= #1 1'b0;
    scan_in <= #1 4'($urandom);
    cfg_sad_weight <= #1 4'd1;
    cfg_census_weight <= #1 4'd8;
    blk_x <= #1 '0;
    win_bank <= #1 1'b0;
    win_addr <= #1 '0;
    win_data <= #1 '0;
    cur_row <= #1 '0;
    cur_data <= #1 '0;
    cand_slot <= #1 '0;
    cand_dx <= #1 '0;
    cand_dy <= #1 '0;
    cand_index <= #1 '0;
    drive_idle();
    repeat (RELEASE_CYCLE - KNOWN_CYCLE) @(posedge clk);
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b1;

    repeat (8) @(posedge clk);
    fill_banks();
    for (int block = 0; block < 8; block++)
      run_block(block);
    @(posedge clk);
    drive_idle();
    blk_start <= #1 1'b0;
    repeat (80) @(posedge clk);

    // a BIST run, so that bist_done and bist_fail change under the check
    bist_start <= #1 1'b1;
    @(posedge clk);
    bist_start <= #1 1'b0;
    wait (bist_done === 1'b1 || cycle > 6000);
    repeat (20) @(posedge clk);

    $display("%0d block results, bist_done %b, bist_fail %b, %0d cycles", scores_seen, bist_done, bist_fail, cycle);
    if (scores_seen < 8)
      report_error($sformatf("%0d block results, expected 8", scores_seen));
    if (bist_done !== 1'b1)
      report_error("BIST did not finish");
    finish_run();
  end

`else

  // top
  logic pix_valid = 1'bx;
  logic pix_ready;
  logic pix_start = 1'bx;
  logic [63:0] pix_data = 'x;
  logic ref_req_valid;
  logic ref_req_ready = 1'bx;
  logic [23:0] ref_req_addr;
  logic ref_rsp_valid = 1'bx;
  logic [63:0] ref_rsp_data = 'x;
  logic vec_valid;
  logic vec_ready = 1'bx;
  logic vec_start;
  logic [31:0] vec_data;
  logic [7:0] ring_in_data = 'x;
  logic ring_in_frame = 1'bx;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [19:0] scan_in = 'x;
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

  // output checks
  int words_seen = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    checking = (cycle >= CHECK_CYCLE);
    if (checking) begin
      if ($isunknown(pix_ready))
        report_unknown("pix_ready");
      if ($isunknown(ref_req_valid))
        report_unknown("ref_req_valid");
      if ($isunknown(vec_valid))
        report_unknown("vec_valid");
      if ($isunknown(vec_start))
        report_unknown("vec_start");
      if (ref_req_valid === 1'b1 && $isunknown(ref_req_addr))
        report_unknown("ref_req_addr while ref_req_valid");
      if (vec_valid === 1'b1 && $isunknown(vec_data))
        report_unknown("vec_data while vec_valid");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_frame))
        report_unknown("ring_out_frame");
      if (ring_out_frame === 1'b1 && $isunknown(ring_out_data))
        report_unknown("ring_out_data while ring_out_frame");
    end
  end

  always @(posedge clk) begin
    if (vec_valid === 1'b1 && vec_ready === 1'b1)
      words_seen++;
  end

  // Fetch port: every request taken is answered ten cycles later with random
  // data. The arbiter is reset with por_n and drops what is in flight. It
  // drives its pins at the port's input delay.
  localparam real PORT_DELAY = 4.73;

  longint due [$];
  realtime last_rise = 0.0;
  bit response = 1'b0;

  always @(posedge clk) begin
    last_rise = $realtime;
    if (cycle >= KNOWN_CYCLE) begin
      vec_ready <= #1 1'($urandom_range(3) != 0);
      ref_rsp_data <= #(PORT_DELAY) {$urandom, $urandom};
      response = 1'b0;
      if (por_n !== 1'b1) begin
        ref_req_ready <= #(PORT_DELAY) 1'b0;
        due.delete();
      end else begin
        ref_req_ready <= #(PORT_DELAY) 1'($urandom_range(3) != 0);
        if (ref_req_valid === 1'b1 && ref_req_ready === 1'b1)
          due.push_back(cycle + 10);
        if (due.size() > 0 && due[0] <= cycle) begin
          void'(due.pop_front());
          response = 1'b1;
        end
      end
      ref_rsp_valid <= #(PORT_DELAY) response;
    end
  end

  always @(ref_req_ready or ref_rsp_valid or ref_rsp_data) begin
    realtime since_edge;
    since_edge = $realtime - last_rise;
    if (cycle > KNOWN_CYCLE && (since_edge < PORT_DELAY - 0.001 || since_edge > PORT_DELAY + 0.001))
      report_error($sformatf("fetch port inputs driven %0.3f ns after a clock edge", since_edge));
  end

  // ring master
  logic [7:0] returned [$];

  always @(posedge ring_clk)
    if (ring_out_frame === 1'b1)
      returned.push_back(ring_out_data);

  task automatic ring_frame(logic [7:0] head, logic [7:0] address, logic [31:0] data, output logic [31:0] read);
    logic [7:0] bytes [6] = '{head, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    returned.delete();
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      ring_in_frame <= #1 1'b1;
      ring_in_data <= #1 bytes[i];
    end
    @(posedge ring_clk);
    ring_in_frame <= #1 1'b0;
    ring_in_data <= #1 8'($urandom);
    repeat (3) @(posedge ring_clk);
    read = (returned.size() == 6) ? {returned[5], returned[4], returned[3], returned[2]} : 'x;
  endtask

  task automatic offer_beats(int count, bit start);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      pix_valid <= #1 1'b1;
      pix_start <= #1 (start && i == 0);
      pix_data <= #1 {$urandom, $urandom};
      @(posedge clk);
      while (pix_ready !== 1'b1)
        @(posedge clk);
      pix_valid <= #1 1'b0;
      pix_start <= #1 1'b0;
    end
  endtask

  initial begin
    logic [31:0] data;

    repeat (KNOWN_CYCLE) @(posedge clk);
    scan_en <= #1 1'b0;
    test_mode <= #1 1'b0;
    scan_in <= #1 20'($urandom);
    pix_valid <= #1 1'($urandom_range(1));
    pix_start <= #1 1'b0;
    pix_data <= #1 {$urandom, $urandom};
    ring_in_frame <= #1 1'b0;
    ring_in_data <= #1 8'($urandom);
    repeat (RELEASE_CYCLE - KNOWN_CYCLE) @(posedge clk);
    #(CLK_PERIOD * 0.4);
    por_n = 1'b1;
    rst_n = 1'b1;
    @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b1;

    // beats without pix_start are dropped while the field rows clear
    offer_beats(6, 1'b0);

    // ring: ID, a 2 by 2 block frame and its commit
    repeat (4) @(posedge ring_clk);
    ring_frame(8'h41, 8'h00, 32'h0, data);
    if (data !== 32'h4D45_0001)
      report_error($sformatf("ID read %08h", data));
    ring_frame(8'h21, 8'h0C, 32'h0202, data);
    ring_frame(8'h21, 8'h04, 32'h1, data);

    offer_beats(32, 1'b1);
    wait (words_seen >= 4 || cycle > 6000);
    repeat (40) @(posedge clk);

    $display("%0d vector words, %0d cycles", words_seen, cycle);
    if (words_seen != 4)
      report_error($sformatf("%0d vector words, expected 4", words_seen));
    finish_run();
  end

`endif

  task automatic finish_run();
    if (errors == 0)
      $display("X CHECK PASS");
    else
      $error("X check failed with %0d errors", errors);
    $finish;
  endtask

endmodule
