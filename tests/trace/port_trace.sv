module seabed_ofdm_port_trace (
`include "port_trace_ports.svh"
);
  timeunit 1ps;
  timeprecision 1ps;

`include "port_trace_line.svh"

  int file = 0;
  longint edges = 0;

  // OPEN
  initial begin
    string name;
    if (!$value$plusargs("port_trace=%s", name))
      $fatal(1, "port trace: no +port_trace=FILE given");
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "port trace: cannot open %s", name);
    $fdisplay(file, "ports %s", `PORT_TRACE_HEADER);
  end

  // EDGES
  // Values are those of the preponed region, the ones the edge itself samples. A port that changes
  // between edges is seen at the next edge of either clock.
  always @(posedge core_clk) begin
    $fdisplay(file, `PORT_TRACE_FORMAT, $time, "core_clk", `PORT_TRACE_VALUES);
    edges++;
  end

  always @(posedge fabric_clk) begin
    $fdisplay(file, `PORT_TRACE_FORMAT, $time, "fabric_clk", `PORT_TRACE_VALUES);
    edges++;
  end

  // CLOSE
  // The end line is written only when the run reaches $finish, so a trace without it is cut short.
  final begin
    $fdisplay(file, "end %0d %0d", $time, edges);
    $fclose(file);
  end
endmodule

bind seabed_ofdm seabed_ofdm_port_trace port_trace (.*);
