`timescale 1ns / 1ps

package sram_edges_pkg;

  localparam int WAVE = 0;
  localparam int TERM = 1;
  localparam int RING = 2;

  int memories       [3];
  int between_edges  [3];
  int at_reset_falls [3];
  int falls;
  int falls_in_write;
  int wrappers;
  int wrapper_between_edges;
  int wrapper_falls_in_write;

  function automatic string kind_name(int kind);
    return kind == WAVE ? "waveform table" : kind == TERM ? "terminal state" : "ring";
  endfunction

endpackage

module sram_edge_monitor #(
  parameter int KIND       = sram_edges_pkg::RING,
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input logic                  A_CLK,
  input logic                  A_MEN,
  input logic                  A_WEN,
  input logic                  A_REN,
  input logic [ADDR_WIDTH-1:0] A_ADDR,
  input logic [DATA_WIDTH-1:0] A_DIN
);
  import sram_edges_pkg::*;

  realtime edge_time;
  realtime fall_time;
  bit      write_held;
  string   memory;
  int      printed [string];

  // the memory's own path, without this monitor's name
  initial begin
    string path;
    path = $sformatf("%m");
    memory = path;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        memory = path.substr(0, i - 1);
        break;
      end
    end
    edge_time = -1.0;
    fall_time = -1.0;
    write_held = 0;
    memories[KIND]++;
  end

  // the inputs before the edge stand until a change in the edge's own time step replaces them, so that a
  // write cleared between edges is not taken for one that the edge set.
  always @(posedge A_CLK) begin
    edge_time = $realtime;
    write_held = A_MEN === 1'b1 && A_WEN === 1'b1;
  end

  always @(A_MEN or A_WEN) begin
    if ($realtime == edge_time) write_held = A_MEN === 1'b1 && A_WEN === 1'b1;
  end

  always @(negedge baq_tb.rst_n) begin
    fall_time = $realtime;
    if (KIND == WAVE) begin
      falls++;
      if (write_held) falls_in_write++;
    end
  end

  // the terminal-state and ring wrappers clear their input registers with the main reset, which is asserted
  // asynchronously, so their inputs may change in the time step of its fall and in no other.
  function automatic void judge(string pin, string value);
    if ($realtime == edge_time) return;
    if (KIND != WAVE && $realtime == fall_time) begin
      at_reset_falls[KIND]++;
      return;
    end
    between_edges[KIND]++;
    if (!printed.exists(pin)) printed[pin] = 0;
    printed[pin]++;
    if (printed[pin] <= 8) begin
      $display("EDGES ERROR %0.3f ns: %s of %s changed to %s between rising edges of A_CLK", $realtime, pin, memory,
               value);
    end
  endfunction

  always @(A_MEN) judge("A_MEN", $sformatf("%b", A_MEN));
  always @(A_WEN) judge("A_WEN", $sformatf("%b", A_WEN));
  always @(A_REN) judge("A_REN", $sformatf("%b", A_REN));
  always @(A_ADDR) judge("A_ADDR", $sformatf("%h", A_ADDR));
  always @(A_DIN) judge("A_DIN", $sformatf("%h", A_DIN));

endmodule

// the waveform table's wrapper registers its inputs at an edge, so an input
// that changes as rst_n falls can be taken in part at the next edge.
module wave_wrapper_monitor (
  input logic        clk,
  input logic        req,
  input logic        write,
  input logic [7:0]  addr,
  input logic [31:0] wdata
);
  import sram_edges_pkg::*;

  realtime edge_time;
  bit      write_held;
  string   wrapper;
  int      printed [string];

  initial begin
    wrapper = $sformatf("%m");
    edge_time = -1.0;
    write_held = 0;
    wrappers++;
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    write_held = req === 1'b1 && write === 1'b1;
  end

  always @(req or write) begin
    if ($realtime == edge_time) write_held = req === 1'b1 && write === 1'b1;
  end

  always @(negedge baq_tb.rst_n) begin
    if (write_held) wrapper_falls_in_write++;
  end

  function automatic void judge(string pin, string value);
    if ($realtime == edge_time) return;
    wrapper_between_edges++;
    if (!printed.exists(pin)) printed[pin] = 0;
    printed[pin]++;
    if (printed[pin] <= 8) begin
      $display("EDGES ERROR %0.3f ns: %s of %s changed to %s between rising edges of clk", $realtime, pin, wrapper,
               value);
    end
  endfunction

  always @(req) judge("req", $sformatf("%b", req));
  always @(write) judge("write", $sformatf("%b", write));
  always @(addr) judge("addr", $sformatf("%h", addr));
  always @(wdata) judge("wdata", $sformatf("%h", wdata));

endmodule

module sram_edges_report;
  import sram_edges_pkg::*;

  final begin
    bit pass;
    int between;
    int allowed;
    pass = 1;
    between = 0;
    allowed = 0;
    for (int kind = WAVE; kind <= RING; kind++) begin
      $display("sram edges: %s, %0d %s, %0d changes between edges, %0d in the step of a main reset fall",
               kind_name(kind), memories[kind], memories[kind] == 1 ? "memory" : "memories", between_edges[kind],
               at_reset_falls[kind]);
      if (memories[kind] == 0) begin
        $display("EDGES ERROR no %s memory is monitored", kind_name(kind));
        pass = 0;
      end
      between += between_edges[kind];
      allowed += at_reset_falls[kind];
    end
    $display("sram edges: %0d main reset falls, %0d while the waveform table memory held a write", falls,
             falls_in_write);
    $display("sram edges: waveform table wrapper, %0d changes of its inputs between edges, %0d falls while its inputs held a write",
             wrapper_between_edges, wrapper_falls_in_write);
    if (wrappers != 1) begin
      $display("EDGES ERROR %0d waveform table wrappers are monitored, not 1", wrappers);
      pass = 0;
    end
    if (wrapper_falls_in_write == 0) begin
      $display("EDGES ERROR no main reset fell while the waveform table wrapper's inputs held a write");
      pass = 0;
    end
    if (wrapper_between_edges != 0) pass = 0;

    // without a fall during a held write the run shows nothing
    if (falls_in_write == 0) begin
      $display("EDGES ERROR no main reset fell while the waveform table memory held a write");
      pass = 0;
    end
    if (between != 0) pass = 0;
    $display("EDGES %s: %0d changes between edges at the waveform table and %0d at the others, %0d falls during a table write, %0d changes at falls allowed, %0d wrapper input changes between edges",
             pass ? "PASS" : "FAIL", between_edges[WAVE], between - between_edges[WAVE], falls_in_write, allowed,
             wrapper_between_edges);
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_edge_monitor #(
  .KIND       (sram_edges_pkg::WAVE),
  .ADDR_WIDTH (8),
  .DATA_WIDTH (32)
) u_edge_monitor (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_edge_monitor #(
  .KIND       (sram_edges_pkg::TERM),
  .ADDR_WIDTH (8),
  .DATA_WIDTH (48)
) u_edge_monitor (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_edge_monitor #(
  .KIND       (sram_edges_pkg::RING),
  .ADDR_WIDTH (9),
  .DATA_WIDTH (64)
) u_edge_monitor (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);

bind baq_wave_ram wave_wrapper_monitor u_wrapper_monitor (
  .clk   (clk),
  .req   (req),
  .write (write),
  .addr  (addr),
  .wdata (wdata)
);

bind baq_tb sram_edges_report u_sram_edges_report ();
