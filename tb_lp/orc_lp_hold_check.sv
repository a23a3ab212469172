// ============================================================================
// orc_lp_hold_check.sv : hold check and counts of one register group
// ============================================================================

`timescale 1ns/1ps

// At every rising edge the value and the enable seen before the edge are kept,
// and the value found at the next edge is the one the edge left. An async
// reset between the two edges clears the pending edge, unless the group has
// no reset (RESET_FREE), whose registers are judged in reset too.
module orc_lp_hold_check #(
  parameter string GROUP      = "",
  parameter int    INDEX      = -1,
  parameter int    LEVEL      = -1,
  parameter int    WIDTH      = 1,
  parameter bit    RESET_FREE = 1'b0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             en,
  input logic [WIDTH-1:0] value
);

  localparam int REPORTS = 4;

  string            name;
  string            scope;
  logic [WIDTH-1:0] prior;
  logic             en_prior;
  bit               pending   = 1'b0;
  bit               counted   = 1'b0;
  longint           clocked   = 0;
  longint           enabled   = 0;
  longint           changed   = 0;
  longint           unknown   = 0;
  longint           fails     = 0;

  // ------------------------------------------------------------------
  // Names
  // ------------------------------------------------------------------
  // The scope is the unit's path below the bench, so that no line of this
  // check reads as a report of the tile in the abort bench's verdict.
  initial begin
    string path;
    int    first;
    int    last;
    path  = $sformatf("%m");
    first = 0;
    last  = path.len() - 1;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".") begin
        first = i + 1;
        break;
      end
    for (int i = path.len() - 10; i >= first - 1; i--)
      if (path.substr(i, i + 9) == ".u_lphold.") begin
        last = i - 1;
        break;
      end
    scope = path.substr(first, last);
    name  = GROUP;
    if (INDEX >= 0)
      name = $sformatf("%s[%0d]", name, INDEX);
    if (LEVEL >= 0)
      name = $sformatf("%s[%0d]", name, LEVEL);
  end

  // ------------------------------------------------------------------
  // Edges
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (pending) begin
      if (counted) begin
        clocked++;
        if (en_prior === 1'b1)
          enabled++;
        if (value !== prior)
          changed++;
      end
      if (counted && en_prior !== 1'b0 && en_prior !== 1'b1)
        unknown++;
      if (en_prior === 1'b0 && value !== prior) begin
        fails++;
        if (fails <= REPORTS)
          $display("LPHOLD FAIL %s group=%s time=%.1f ns enable low, before %h after %h",
                   scope, name, $realtime, prior, value);
      end
    end
    prior     = value;
    en_prior = en;
    counted   = (rst_n === 1'b1);
    pending   = counted || RESET_FREE;
  end

  always @(negedge rst_n)
    if (!RESET_FREE)
      pending = 1'b0;

  // ------------------------------------------------------------------
  // Summary
  // ------------------------------------------------------------------
  final
    $display("LPHOLD %s group=%s width=%0d clocked=%0d enabled=%0d changed=%0d unknown=%0d fails=%0d",
             scope, name, WIDTH, clocked, enabled, changed, unknown, fails);

endmodule
