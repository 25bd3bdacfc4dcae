module sfb_tx_select (
  input  logic [7:0]  eligible,
  input  logic [15:0] qos_priority,
  input  logic [7:0]  under_reserve,
  input  logic [2:0]  last_vc,
  output logic        found,
  output logic [2:0]  vc
);

  logic [7:0] level [4];
  logic [7:0] top;
  logic [7:0] reserved;
  logic [7:0] candidates;
  logic [7:0] upper;
  logic [7:0] pick;

  // highest priority level with an eligible vc
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int v = 0; v < 8; v++) begin
        level[p][v] = eligible[v] && qos_priority[2 * v +: 2] == 2'(p);
      end
    end
    if (|level[3]) begin
      top = level[3];
    end else if (|level[2]) begin
      top = level[2];
    end else if (|level[1]) begin
      top = level[1];
    end else begin
      top = level[0];
    end
  end

  // reservation, then round robin after the last sender
  always_comb begin
    reserved = top & under_reserve;
    candidates = |reserved ? reserved : top;
    for (int v = 0; v < 8; v++) begin
      upper[v] = candidates[v] && 3'(v) > last_vc;
    end
    pick = |upper ? upper : candidates;
    found = |candidates;
    vc = 3'd0;
    for (int v = 7; v >= 0; v--) begin
      if (pick[v]) begin
        vc = 3'(v);
      end
    end
  end

endmodule
