// Behavioural single-port SRAM with BIST port, quiet-window check and injectable faults.
module bist_sim_sram_core #(
  parameter int WORDS = 512,
  parameter int WIDTH = 16,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [WIDTH-1:0]      A_DIN,
  input  logic                  A_DLY,
  output logic [WIDTH-1:0]      A_DOUT,
  input  logic [WIDTH-1:0]      A_BM,
  input  logic                  A_BIST_CLK,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]      A_BIST_DIN,
  input  logic [WIDTH-1:0]      A_BIST_BM
);

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] dout_q;
  string            instance_name;

  // INSTANCE NAME
  // The wrapper name (u_ref0 and so on) is the path element ahead of u_macro. Flat netlists carry it inside an
  // escaped identifier, so escape characters are dropped before the path is split.
  function automatic string wrapper_name(input string path);
    string clean;
    string element;
    string previous;
    clean = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") clean = {clean, path.substr(i, i)};
    end
    element = "";
    previous = "";
    for (int i = 0; i <= clean.len(); i++) begin
      if (i == clean.len() || clean[i] == ".") begin
        if (element == "u_macro") return previous;
        previous = element;
        element = "";
      end else begin
        element = {element, clean.substr(i, i)};
      end
    end
    return "";
  endfunction

  // FAULT SELECTION
  // +stuck_macro=NAME +stuck_address=N +stuck_bit=N +stuck_value=0|1
  // +alias_macro=NAME +alias_address=A +alias_target=B    (A also writes B, a read of A returns A AND B)
  // +unselected_macro=NAME +unselected_address=A          (A writes nothing and reads all zeros)
  bit          stuck_armed = 1'b0;
  int unsigned stuck_address;
  int unsigned stuck_bit;
  int unsigned stuck_value;
  bit          alias_armed = 1'b0;
  int unsigned alias_address;
  int unsigned alias_target;
  bit          unselected_armed = 1'b0;
  int unsigned unselected_address;

  initial begin
    string macro;
    instance_name = wrapper_name($sformatf("%m"));
    if (instance_name == "") $display("ERROR SRAM model at %m has no u_macro in its path");

    if ($value$plusargs("stuck_macro=%s", macro) && macro == instance_name) begin
      stuck_armed = 1'b1;
      if (!$value$plusargs("stuck_address=%d", stuck_address)) $display("ERROR +stuck_address missing");
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) $display("ERROR +stuck_bit missing");
      if (!$value$plusargs("stuck_value=%d", stuck_value)) $display("ERROR +stuck_value missing");
      if (stuck_address >= WORDS || stuck_bit >= WIDTH || stuck_value > 1) $display("ERROR stuck-at fault outside %s", instance_name);
      $display("FAULT stuck-at %s address %0d bit %0d value %0d", instance_name, stuck_address, stuck_bit, stuck_value);
    end

    if ($value$plusargs("alias_macro=%s", macro) && macro == instance_name) begin
      alias_armed = 1'b1;
      if (!$value$plusargs("alias_address=%d", alias_address)) $display("ERROR +alias_address missing");
      if (!$value$plusargs("alias_target=%d", alias_target)) $display("ERROR +alias_target missing");
      if (alias_address >= WORDS || alias_target >= WORDS || alias_address == alias_target) $display("ERROR alias fault outside %s", instance_name);
      $display("FAULT alias %s address %0d also selects %0d", instance_name, alias_address, alias_target);
    end

    if ($value$plusargs("unselected_macro=%s", macro) && macro == instance_name) begin
      unselected_armed = 1'b1;
      if (!$value$plusargs("unselected_address=%d", unselected_address)) $display("ERROR +unselected_address missing");
      if (unselected_address >= WORDS) $display("ERROR unselected fault outside %s", instance_name);
      $display("FAULT unselected %s address %0d", instance_name, unselected_address);
    end
  end

  // PORT SELECT
  // As in the kit model, A_BIST_EN selects every input including the clock.
  logic                  clock;
  logic                  men;
  logic                  wen;
  logic                  ren;
  logic [ADDR_WIDTH-1:0] address;
  logic [WIDTH-1:0]      din;
  logic [WIDTH-1:0]      mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // FAULTY ARRAY
  function automatic logic [WIDTH-1:0] stored(input int unsigned word, input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    if (stuck_armed && word == stuck_address) result[stuck_bit] = stuck_value[0];
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] read_word(input int unsigned word);
    if (unselected_armed && word == unselected_address) return '0;
    if (alias_armed && word == alias_address) return stored(word, memory[word]) & stored(alias_target, memory[alias_target]);
    return stored(word, memory[word]);
  endfunction

  task automatic write_word(input int unsigned word, input logic [WIDTH-1:0] value, input logic [WIDTH-1:0] bits);
    if (unselected_armed && word == unselected_address) return;
    memory[word] = stored(word, (memory[word] & ~bits) | (value & bits));
    if (alias_armed && word == alias_address) begin
      memory[alias_target] = stored(alias_target, (memory[alias_target] & ~bits) | (value & bits));
    end
  endtask

  // ACCESS
  // A write with REN also set drives the written word out, as the kit model does.
  always @(posedge clock) begin
    if (men && wen) begin
      write_word(int'(address), din, mask);
      if (ren) dout_q <= read_word(int'(address));
    end else if (men && ren) begin
      dout_q <= read_word(int'(address));
    end
  end

  // ACCESS COUNTS
  // Counting starts when the testbench sets checking, because every register starts random.
  longint bist_reads = 0;
  longint bist_writes = 0;
  longint function_accesses = 0;

  always @(posedge clock) begin
    if (bist_sim_pkg::checking && men && A_BIST_EN) begin
      if (wen) bist_writes <= bist_writes + 1;
      if (ren && !wen) bist_reads <= bist_reads + 1;
    end
    if (bist_sim_pkg::checking && men && !A_BIST_EN) function_accesses <= function_accesses + 1;
  end

  assign A_DOUT = dout_q;

  // QUIET WINDOW
  // Both enables must be low at the edge before, at and after every change of A_BIST_EN.
  logic [1:0] enable_history = '0;
  logic [1:0] access_history = '0;
  int         enable_changes = 0;
  int         window_errors = 0;

  always @(posedge A_CLK) begin
    enable_history <= {enable_history[0], A_BIST_EN};
    access_history <= {access_history[0], A_MEN || A_BIST_MEN};
    if (bist_sim_pkg::checking && enable_history[1] != enable_history[0]) begin
      enable_changes <= enable_changes + 1;
      if (access_history[1] || access_history[0] || A_MEN || A_BIST_MEN) begin
        window_errors <= window_errors + 1;
        if (window_errors < 4) $display("ERROR %s memory enable high within one cycle of an A_BIST_EN change at %0t", instance_name, $time);
      end
    end
  end

  // SUMMARY
  final begin
    $display("SRAM %s words %0d width %0d bist_reads %0d bist_writes %0d function_accesses %0d enable_changes %0d window_errors %0d",
             instance_name, WORDS, WIDTH, bist_reads, bist_writes, function_accesses, enable_changes, window_errors);
  end

endmodule
