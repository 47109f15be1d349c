// Memory BIST against injected SRAM faults, run and read over the register ring
`timescale 1ns/1ps

module bist_fault_tb;

  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h24;
  localparam int SITES = 12;

  localparam realtime DRIVE_DELAY = 1.0;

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
    forever #25.0 ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // device under test
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic por_n = 1'b1;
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

  // error reporting
  int errors = 0;
  int faults_checked = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // No pixel beat, fetch or vector word is offered, so none may appear.
  always @(posedge clk) begin
    if (rst_n && por_n && cycle > 20 && (ref_req_valid === 1'b1 || vec_valid === 1'b1))
      report_error("fetch request or vector word with no frame sent");
  end

  // ring master
  logic [7:0] ring_returned [$];

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1)
      ring_returned.push_back(ring_out_data);
  end

  task automatic ring_transfer(input logic [7:0] sent [6], output logic [7:0] returned [6]);
    ring_returned.delete();
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      ring_in_frame <= #(DRIVE_DELAY) 1'b1;
      ring_in_data <= #(DRIVE_DELAY) sent[i];
    end
    @(posedge ring_clk);
    ring_in_frame <= #(DRIVE_DELAY) 1'b0;
    ring_in_data <= #(DRIVE_DELAY) 8'h00;
    repeat (2) @(posedge ring_clk);
    if (ring_returned.size() != 6)
      report_error($sformatf("ring frame of 6 bytes came back with %0d", ring_returned.size()));
    for (int i = 0; i < 6; i++)
      returned[i] = (i < ring_returned.size()) ? ring_returned[i] : 8'hxx;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [7:0] sent [6];
    logic [7:0] returned [6];
    sent = '{8'h21, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    ring_transfer(sent, returned);
    if (returned[0] !== 8'hA1)
      report_error($sformatf("ring write %02h: byte 0 came back %02h", address, returned[0]));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    logic [7:0] sent [6];
    logic [7:0] returned [6];
    sent = '{8'h41, address, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_transfer(sent, returned);
    if (returned[0] !== 8'hC1 || returned[1] !== address)
      report_error($sformatf("ring read %02h: header came back %02h %02h", address, returned[0], returned[1]));
    data = {returned[5], returned[4], returned[3], returned[2]};
  endtask

  // Power-on: all three resets, then the field-row clear
  task automatic power_on();
    rst_n = 1'b0;
    por_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.37);
    por_n = 1'b1;
    rst_n = 1'b1;
    @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (300) @(posedge clk);
  endtask

  // A core reset clears the BIST result and state, so each case starts from
  // zero. The core is idle again once the field-row clear has ended.
  task automatic core_reset();
    logic [31:0] status;
    logic [31:0] result;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    ring_read(ADDR_STATUS, status);
    ring_read(ADDR_BIST_RESULT, result);
    if ((status & 32'h11F) !== 32'h0 || result !== 32'h0)
      report_error($sformatf("STATUS %08h, BIST_RESULT %08h after a core reset", status, result));
  endtask

  // One BIST run from the ring; returns STATUS and BIST_RESULT once done.
  task automatic run_bist(output logic [31:0] status, output logic [31:0] result);
    int polls = 0;
    ring_write(ADDR_CONTROL, 32'h2);
    ring_read(ADDR_STATUS, status);
    if (status[8] !== 1'b0 || status[2] !== 1'b1)
      report_error($sformatf("STATUS %08h just after BIST_START", status));
    while ((!status[3] || status[2]) && polls < 200) begin
      repeat (10) @(posedge ring_clk);
      ring_read(ADDR_STATUS, status);
      polls++;
    end
    if (!status[3] || status[2])
      report_error($sformatf("BIST not done after %0d polls, STATUS %08h", polls, status));
    ring_read(ADDR_BIST_RESULT, result);
  endtask

  // fault cases
  function automatic int result_bit(int site);
    return (site < 4) ? site : 4 + (site - 4) / 2;
  endfunction

  function automatic int width_of(int site);
    return (site == 2 || site == 3) ? 32 : 64;
  endfunction

  function automatic string site_name(int site);
    string names [4] = '{"current block 0", "current block 1", "previous field row", "current field row"};
    return (site < 4) ? names[site] : $sformatf("partition %0d bank %0d", (site - 4) / 2, (site - 4) % 2);
  endfunction

  // Places and polarities differ from site to site, and take in the first
  // and last words.
  task automatic set_fault(sram_faults::kind_t kind, int site);
    int address = (site * 23 + 5) % 256;
    int bit_index = (site * 13 + 2) % width_of(site);
    bit value = site[0];
    int other = address;
    case (kind)
      sram_faults::ADDRESS: begin
        address = (site % 3 == 0) ? 0 : (site % 3 == 1) ? 255 : address;
        other = (site % 2 == 0) ? (address + 1 + site * 41) % 256 : (address + 255) % 256;
      end
      sram_faults::COUPLING: begin
        address = (site == 0) ? 255 : (site == 1) ? 0 : address;
        other = (address == 255 || (address != 0 && site[1])) ? address - 1 : address + 1;
      end
      default: ;
    endcase
    sram_faults::kind = kind;
    sram_faults::site = site;
    sram_faults::address = address;
    sram_faults::other_address = other;
    sram_faults::bit_index = bit_index;
    sram_faults::value = value;
    $display("fault %s at %s (site %0d): word %0d, other word %0d, bit %0d, value %0d", kind.name(),
             site_name(site), site, address, other, bit_index, value);
  endtask

  task automatic clear_fault();
    sram_faults::kind = sram_faults::NONE;
    sram_faults::site = -1;
  endtask

  task automatic expect_pass(string when);
    logic [31:0] status;
    logic [31:0] result;
    run_bist(status, result);
    $display("BIST %s: STATUS %08h, BIST_RESULT %08h", when, status, result);
    if ((status & 32'h11F) !== 32'h08 || result !== 32'h0)
      report_error($sformatf("BIST %s: STATUS %08h, BIST_RESULT %08h, expected a pass", when, status, result));
  endtask

  task automatic expect_fail(int site);
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] expected;
    expected = 32'h1 << result_bit(site);
    run_bist(status, result);
    $display("BIST with the fault: STATUS %08h, BIST_RESULT %08h", status, result);
    if ((status & 32'h11F) !== 32'h18)
      report_error($sformatf("fault at %s: STATUS %08h, expected done and failed", site_name(site), status));
    if (result !== expected)
      report_error($sformatf("fault at %s: BIST_RESULT %08h, expected %08h", site_name(site), result, expected));
    faults_checked++;
  endtask

  // Every SRAM model must have found its own site by its name.
  task automatic check_sites();
    if (sram_faults::instances != SITES)
      report_error($sformatf("%0d SRAM models, expected %0d", sram_faults::instances, SITES));
    for (int site = 0; site < SITES; site++)
      if (sram_faults::claims[site] != 1)
        report_error($sformatf("site %0d (%s) claimed by %0d SRAM models", site, site_name(site), sram_faults::claims[site]));
  endtask

  // Sites in an order in which no two cases in a row expect the same bit
  int order [SITES] = '{0, 4, 1, 5, 2, 6, 3, 7, 8, 10, 9, 11};

  task automatic test_faults(sram_faults::kind_t kind, int only_site);
    check_sites();
    expect_pass("with no fault");
    foreach (order[i]) begin
      if (only_site >= 0 && order[i] != only_site)
        continue;
      core_reset();
      set_fault(kind, order[i]);
      expect_fail(order[i]);
    end
    clear_fault();
    core_reset();
    expect_pass("after the faults are cleared");
  endtask

  // watchdog
  initial begin
    wait (cycle >= 150000);
    report_error($sformatf("watchdog: stopped at cycle %0d after %0d fault cases", cycle, faults_checked));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string fault;
    int only_site;
    sram_faults::kind_t kind;
    fault = "stuck";
    only_site = -1;
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("site=%d", only_site));
    $display("fault %s, site %0d, clk period %0.3f ns", fault, only_site, period_ns);
    case (fault)
      "stuck": kind = sram_faults::STUCK_AT;
      "transition": kind = sram_faults::TRANSITION;
      "address": kind = sram_faults::ADDRESS;
      "coupling": kind = sram_faults::COUPLING;
      default: begin
        kind = sram_faults::NONE;
        report_error($sformatf("unknown fault %s", fault));
      end
    endcase

    power_on();
    if (kind != sram_faults::NONE)
      test_faults(kind, only_site);

    $display("faults %s: %0d cases checked, %0d errors, %0d cycles, %0.1f us", fault, faults_checked, errors, cycle,
             $realtime / 1000.0);
    if (errors == 0 && faults_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
