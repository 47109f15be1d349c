// Behavioural model of the kit's single-port SRAMs with one injectable memory fault
`timescale 1ns/1ps

// The fault bench sets these; every other bench leaves the fault off, and the
// model then behaves as the kit's own.
package sram_faults;

  typedef enum int {NONE, STUCK_AT, TRANSITION, ADDRESS, COUPLING} kind_t;

  localparam int SITES = 12;

  kind_t kind = NONE;
  int    site = -1;
  int    address = 0;
  int    other_address = 0;
  int    bit_index = 0;
  bit    value = 1'b0;

  int    instances = 0;
  int    claims [SITES] = '{default: 0};

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int digit_after(string text, string part);
    int at = find(text, part);
    if (at < 0 || at + part.len() >= text.len())
      return -1;
    return (text[at + part.len()] >= "0" && text[at + part.len()] <= "9") ? text[at + part.len()] - "0" : -1;
  endfunction

  // Site numbers follow BIST_RESULT: 0 and 1 the current-block SRAMs, 2 the
  // previous and 3 the current field row, then 4 + 2p + b for bank b of
  // partition p. Names are matched as parts, because a netlist flattens
  // them into escaped names.
  function automatic int site_of(string path);
    int partition = digit_after(path, "u_scorer_");
    int bank = digit_after(path, "u_bank_");
    if (partition >= 0 && bank >= 0)
      return 4 + 2 * partition + bank;
    if (find(path, "u_field_previous") >= 0)
      return 2;
    if (find(path, "u_field_current") >= 0)
      return 3;
    if (find(path, "g_block_sram") >= 0)
      return digit_after(path, "g_block_sram[");
    return -1;
  endfunction

  function automatic void claim(int number);
    instances++;
    if (number >= 0 && number < SITES)
      claims[number]++;
  endfunction

endpackage

module sram_fault_core #(
    parameter int DATA_BITS = 64
) (
    input  logic                 A_CLK,
    input  logic                 A_MEN,
    input  logic                 A_WEN,
    input  logic                 A_REN,
    input  logic [7:0]           A_ADDR,
    input  logic [DATA_BITS-1:0] A_DIN,
    output logic [DATA_BITS-1:0] A_DOUT,
    input  logic [DATA_BITS-1:0] A_BM,
    input  logic                 A_BIST_CLK,
    input  logic                 A_BIST_EN,
    input  logic                 A_BIST_MEN,
    input  logic                 A_BIST_WEN,
    input  logic                 A_BIST_REN,
    input  logic [7:0]           A_BIST_ADDR,
    input  logic [DATA_BITS-1:0] A_BIST_DIN,
    input  logic [DATA_BITS-1:0] A_BIST_BM
);

    logic [DATA_BITS-1:0] memory [0:255];
    logic [DATA_BITS-1:0] read_register;
    int site = -1;

    initial begin
        site = sram_faults::site_of($sformatf("%m"));
        sram_faults::claim(site);
    end

    // BIST multiplexer, as in the kit's model
    logic [7:0]           address;
    logic [DATA_BITS-1:0] data_in;
    logic [DATA_BITS-1:0] mask;
    logic                 enable;
    logic                 write;
    logic                 read;
    logic                 clock;

    assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
    assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign read = A_BIST_EN ? A_BIST_REN : A_REN;
    assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

    function automatic bit faulty(sram_faults::kind_t kind);
        return sram_faults::kind == kind && sram_faults::site == site;
    endfunction

    // The second address of an address fault decodes to the first one's word.
    function automatic logic [7:0] word_of(logic [7:0] pin_address);
        if (faulty(sram_faults::ADDRESS) && pin_address == 8'(sram_faults::other_address))
            return 8'(sram_faults::address);
        return pin_address;
    endfunction

    function automatic bit faulty_cell(logic [7:0] word);
        return word == 8'(sram_faults::address) && sram_faults::bit_index < DATA_BITS;
    endfunction

    // A stuck cell reads its stuck value whatever was written.
    function automatic logic [DATA_BITS-1:0] stored(logic [7:0] word);
        logic [DATA_BITS-1:0] data = memory[word];
        if (faulty(sram_faults::STUCK_AT) && faulty_cell(word))
            data[sram_faults::bit_index] = sram_faults::value;
        return data;
    endfunction

    always @(posedge clock) begin
        logic [7:0]           word;
        logic [DATA_BITS-1:0] old_data;
        logic [DATA_BITS-1:0] new_data;
        logic [7:0]           victim;
        int                   position;

        word = word_of(address);
        position = sram_faults::bit_index;
        if (enable && write) begin
            old_data = stored(word);
            new_data = (memory[word] & ~mask) | (data_in & mask);

            // A transition fault keeps the cell from reaching the value given.
            if (faulty(sram_faults::TRANSITION) && faulty_cell(word) && old_data[position] != sram_faults::value
                && new_data[position] == sram_faults::value)
                new_data[position] = old_data[position];

            memory[word] <= new_data;
            if (read)
                read_register <= new_data;

            // An inversion coupling fault flips the same bit of the neighbouring
            // word when the aggressor cell makes the transition to the value given.
            if (faulty(sram_faults::COUPLING) && faulty_cell(word) && old_data[position] != sram_faults::value
                && new_data[position] == sram_faults::value) begin
                victim = 8'(sram_faults::other_address);
                memory[victim][position] <= ~memory[victim][position];
            end
        end else if (enable && read) begin
            read_register <= stored(word);
        end
    end

    assign A_DOUT = read_register;

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    sram_fault_core #(.DATA_BITS(64)) u_core (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    sram_fault_core #(.DATA_BITS(32)) u_core (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

endmodule
