`timescale 1ns/1ps

module sfb_scan_capture_tb;

  localparam CHAINS = 8;
  localparam MAX_LENGTH = 1200;
  localparam LOADS = 2;
  localparam CAPTURES = 4;
  localparam FAIL_LINES = 10;

  reg        clk = 1'b0;
  reg        reg_clk = 1'b0;
  reg        scan_en = 1'b1;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // test mode throughout, resets inactive, functional inputs held low
  sfb_bridge dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lrx_data      (64'd0),
    .lrx_flag      (8'd0),
    .lrx_valid     (1'b0),
    .s_axi_awid    (4'd0),
    .s_axi_awaddr  (32'd0),
    .s_axi_awlen   (8'd0),
    .s_axi_awsize  (3'd0),
    .s_axi_awburst (2'd0),
    .s_axi_awlock  (1'b0),
    .s_axi_awcache (4'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awqos   (4'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   (64'd0),
    .s_axi_wstrb   (8'd0),
    .s_axi_wlast   (1'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_arid    (4'd0),
    .s_axi_araddr  (32'd0),
    .s_axi_arlen   (8'd0),
    .s_axi_arsize  (3'd0),
    .s_axi_arburst (2'd0),
    .s_axi_arlock  (1'b0),
    .s_axi_arcache (4'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arqos   (4'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0),
    .ltx_ready     (1'b0),
    .m_axi_awready (1'b0),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (64'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0)
  );

  // gates and banks of the netlist under test, written by the capture script
  `include "scan_capture_sizes.vh"

  string  gate_name       [0:GATES-1];
  integer gate_first      [0:GATES-1];
  integer gate_size       [0:GATES-1];
  reg     gate_set        [0:GATES-1];
  string  enable_name     [0:GATES-1];
  integer enable_chain    [0:GATES-1];
  integer enable_position [0:GATES-1];
  reg     enable_inverted [0:GATES-1];
  string  register_name     [0:REGISTERS-1];
  integer register_chain    [0:REGISTERS-1];
  integer register_position [0:REGISTERS-1];

  reg [GATES-1:0]     gate_enable;
  reg [REGISTERS-1:0] register_d;
  reg [REGISTERS-1:0] register_q;
  reg [REGISTERS-1:0] register_reset_n;

  `include "scan_capture_banks.vh"

  integer length  [0:CHAINS-1];
  reg     pattern [0:CHAINS-1][1:MAX_LENGTH];
  reg [15:0] lfsr;

  reg [GATES-1:0]     enable;
  reg [REGISTERS-1:0] held;
  reg [REGISTERS-1:0] data;
  reg [REGISTERS-1:0] captured;

  integer closed_exercised [0:GATES-1];
  integer open_exercised   [0:GATES-1];
  integer unknown_enable   [0:GATES-1];
  reg     set_closed       [0:GATES-1];
  reg     set_open         [0:GATES-1];
  reg     closed_register  [0:REGISTERS-1];
  reg     open_register    [0:REGISTERS-1];

  integer load;
  integer capture;
  integer chain;
  integer cycle;
  integer position;
  integer longest;
  integer gate;
  integer register;
  integer wrong;
  integer first;
  integer exercised;
  integer failures;
  integer errors;
  integer keep_lines;
  integer take_lines;
  integer keep_gates;
  integer take_gates;
  integer closed_gates;
  integer open_gates;
  integer unknown_gates;
  integer set_gates;
  integer set_registers;
  integer set_both;
  integer other_gates;
  integer other_closed;
  integer other_open;
  integer other_both;
  integer other_unknown;
  integer registers_closed;
  integer registers_open;
  reg     flop_value;
  reg     expected;
  string  name;

  initial begin
    bank_tables;

    // chain lengths from the stitch report
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, position)) begin
        $display("SCAN ERROR no +length%0d given", chain);
        $finish;
      end
      length[chain] = position;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN ERROR chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    for (gate = 0; gate < GATES; gate = gate + 1) begin
      if (gate_set[gate] && (enable_position[gate] < 1 || enable_position[gate] > length[enable_chain[gate]])) begin
        $display("SCAN ERROR enable flop %s of gate %s at chain %0d position %0d, outside the chain",
                 enable_name[gate], gate_name[gate], enable_chain[gate], enable_position[gate]);
        $finish;
      end
      closed_exercised[gate] = 0;
      open_exercised[gate] = 0;
      unknown_enable[gate] = 0;
      set_closed[gate] = 1'b0;
      set_open[gate] = 1'b0;
    end
    for (register = 0; register < REGISTERS; register = register + 1) begin
      closed_register[register] = 1'b0;
      open_register[register] = 1'b0;
    end

    failures = 0;
    errors = 0;
    keep_lines = 0;
    take_lines = 0;
    keep_gates = 0;
    take_gates = 0;
    #100;

    // each background pattern loaded twice, with the enable flops at 0 and then at 1
    for (load = 0; load < LOADS; load = load + 1) begin
      flop_value = load % 2;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = 16'hace1 ^ (16'h1357 * (chain + 1)) ^ (16'h2468 * (load / 2));
        if (lfsr == 16'h0000)
          lfsr = 16'h0001;
        for (position = 1; position <= length[chain]; position = position + 1) begin
          pattern[chain][position] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
        end
      end
      for (gate = 0; gate < GATES; gate = gate + 1)
        if (gate_set[gate])
          pattern[enable_chain[gate]][enable_position[gate]] = flop_value;

      // shift, both clocks rising together as in the shift test
      scan_en = 1'b1;
      for (cycle = 0; cycle < longest; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          position = longest - cycle;
          scan_in[chain] = position <= length[chain] ? pattern[chain][position] : 1'b0;
        end
        #10;
        clk = 1'b1;
        reg_clk = 1'b1;
        #20;
        clk = 1'b0;
        reg_clk = 1'b0;
        #10;
      end

      // the banks must hold the pattern at their reported positions
      read_banks;
      wrong = 0;
      for (register = 0; register < REGISTERS; register = register + 1)
        if (register_q[register] !== pattern[register_chain[register]][register_position[register]]) begin
          if (wrong == 0)
            first = register;
          wrong = wrong + 1;
        end
      if (wrong > 0) begin
        failures = failures + 1;
        $display("SCAN FAIL load %0d: %0d registers do not hold the shifted pattern, first %s (chain %0d position %0d holds %b, shifted %b)",
                 load, wrong, register_name[first], register_chain[first], register_position[first],
                 register_q[first], pattern[register_chain[first]][register_position[first]]);
      end

      // The first capture starts from the shifted state. The later ones run on from the
      // captured state and add cases for the combinational enables.
      scan_en = 1'b0;
      for (capture = 0; capture < CAPTURES; capture = capture + 1) begin
        #10;
        read_banks;
        enable = gate_enable;
        held = register_q;
        data = register_d;
        clk = 1'b1;
        reg_clk = 1'b1;
        #20;
        clk = 1'b0;
        reg_clk = 1'b0;
        #10;
        read_banks;
        captured = register_q;

        wrong = 0;
        for (register = 0; register < REGISTERS; register = register + 1)
          if (register_reset_n[register] !== 1'b1) begin
            if (wrong == 0)
              first = register;
            wrong = wrong + 1;
          end
        if (wrong > 0) begin
          failures = failures + 1;
          $display("SCAN FAIL load %0d capture %0d: %0d registers in reset, first %s",
                   load, capture, wrong, register_name[first]);
        end

        closed_gates = 0;
        open_gates = 0;
        unknown_gates = 0;
        for (gate = 0; gate < GATES; gate = gate + 1) begin
          if (capture == 0 && gate_set[gate] && enable[gate] !== (flop_value ^ enable_inverted[gate])) begin
            failures = failures + 1;
            $display("SCAN FAIL load %0d: gate %s enable is %b with %s shifted to %b",
                     load, gate_name[gate], enable[gate], enable_name[gate], flop_value);
          end

          wrong = 0;
          exercised = 0;
          for (register = gate_first[gate]; register < gate_first[gate] + gate_size[gate]; register = register + 1) begin
            expected = enable[gate] === 1'b1 ? data[register] : held[register];
            if (captured[register] !== expected) begin
              if (wrong == 0)
                first = register;
              wrong = wrong + 1;
            end
            if ((^{held[register], data[register]} !== 1'bx) && data[register] !== held[register]) begin
              exercised = exercised + 1;
              if (enable[gate] === 1'b0)
                closed_register[register] = 1'b1;
              if (enable[gate] === 1'b1)
                open_register[register] = 1'b1;
            end
          end

          if (enable[gate] === 1'b0) begin
            closed_gates = closed_gates + 1;
            if (exercised > 0) begin
              closed_exercised[gate] = closed_exercised[gate] + 1;
              if (capture == 0)
                set_closed[gate] = 1'b1;
            end
            if (wrong > 0) begin
              keep_gates = keep_gates + 1;
              if (capture == 0 && gate_set[gate])
                $display("SCAN FAIL load %0d capture %0d: gate %s closed (enable from %s), %0d of %0d registers did not keep their value, first %s (held %b, D %b, now %b)",
                         load, capture, gate_name[gate], enable_name[gate], wrong, gate_size[gate],
                         register_name[first], held[first], data[first], captured[first]);
              else if (keep_lines < FAIL_LINES)
                $display("SCAN FAIL load %0d capture %0d: gate %s closed, %0d of %0d registers did not keep their value, first %s (held %b, D %b, now %b)",
                         load, capture, gate_name[gate], wrong, gate_size[gate], register_name[first],
                         held[first], data[first], captured[first]);
              keep_lines = keep_lines + 1;
            end
          end else if (enable[gate] === 1'b1) begin
            open_gates = open_gates + 1;
            if (exercised > 0) begin
              open_exercised[gate] = open_exercised[gate] + 1;
              if (capture == 0)
                set_open[gate] = 1'b1;
            end
            if (wrong > 0) begin
              take_gates = take_gates + 1;
              if (capture == 0 && gate_set[gate])
                $display("SCAN FAIL load %0d capture %0d: gate %s open (enable from %s), %0d of %0d registers did not take D, first %s (held %b, D %b, now %b)",
                         load, capture, gate_name[gate], enable_name[gate], wrong, gate_size[gate],
                         register_name[first], held[first], data[first], captured[first]);
              else if (take_lines < FAIL_LINES)
                $display("SCAN FAIL load %0d capture %0d: gate %s open, %0d of %0d registers did not take D, first %s (held %b, D %b, now %b)",
                         load, capture, gate_name[gate], wrong, gate_size[gate], register_name[first],
                         held[first], data[first], captured[first]);
              take_lines = take_lines + 1;
            end
          end else begin
            unknown_gates = unknown_gates + 1;
            unknown_enable[gate] = unknown_enable[gate] + 1;
          end
        end
        $display("SCAN load %0d capture %0d: enable flops shifted to %b, %0d gates closed, %0d open, %0d with an unknown enable",
                 load, capture, flop_value, closed_gates, open_gates, unknown_gates);
      end
    end

    if (keep_gates > 0) begin
      failures = failures + 1;
      $display("SCAN FAIL %0d times a closed gate let a register take D", keep_gates);
    end
    if (take_gates > 0) begin
      failures = failures + 1;
      $display("SCAN FAIL %0d times an open gate kept a register from taking D", take_gates);
    end

    // coverage: a case counts only where a register's D differed from its value
    set_gates = 0;
    set_registers = 0;
    set_both = 0;
    other_gates = 0;
    other_closed = 0;
    other_open = 0;
    other_both = 0;
    other_unknown = 0;
    for (gate = 0; gate < GATES; gate = gate + 1) begin
      if (gate_set[gate]) begin
        set_gates = set_gates + 1;
        set_registers = set_registers + gate_size[gate];
        if (set_closed[gate] && set_open[gate]) begin
          set_both = set_both + 1;
        end else begin
          errors = errors + 1;
          $display("SCAN ERROR gate %s with its enable from %s not exercised at the first capture (closed %b, open %b)",
                   gate_name[gate], enable_name[gate], set_closed[gate], set_open[gate]);
        end
      end else begin
        other_gates = other_gates + 1;
        if (closed_exercised[gate] > 0)
          other_closed = other_closed + 1;
        if (open_exercised[gate] > 0)
          other_open = other_open + 1;
        if (closed_exercised[gate] > 0 && open_exercised[gate] > 0)
          other_both = other_both + 1;
        if (unknown_enable[gate] > 0)
          other_unknown = other_unknown + 1;
      end
    end
    registers_closed = 0;
    registers_open = 0;
    for (register = 0; register < REGISTERS; register = register + 1) begin
      registers_closed = registers_closed + closed_register[register];
      registers_open = registers_open + open_register[register];
    end
    $display("SCAN %0d gates with the enable set from a scan flop, %0d registers: %0d exercised closed and open at the first capture",
             set_gates, set_registers, set_both);
    $display("SCAN %0d gates with a combinational enable, %0d registers: %0d exercised closed, %0d open, %0d both, %0d with an unknown enable",
             other_gates, REGISTERS - set_registers, other_closed, other_open, other_both, other_unknown);
    $display("SCAN %0d of %0d registers exercised closed, %0d open", registers_closed, REGISTERS, registers_open);

    if (set_gates == 0) begin
      errors = errors + 1;
      $display("SCAN ERROR no gate with its enable set from a scan flop");
    end
    if (failures == 0 && errors == 0)
      $display("SCAN PASS");
    $finish;
  end

endmodule
