// random traffic on the sky130 memory wrappers against the product's semantics: data of a read
// is on rd_data in the next cycle and stays there until the next read, and a 2P entry is never
// read in the cycle that it is written
module sfb_sram_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;

  logic clk = 0;
  real  period_ns = 7.142;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 2p 256x32
  logic        wide_wr_en = 0;
  logic [7:0]  wide_wr_addr = 0;
  logic [31:0] wide_wr_data = 0;
  logic        wide_rd_en = 0;
  logic [7:0]  wide_rd_addr = 0;
  logic [31:0] wide_rd_data;

  sfb_sram_2p_256x32 u_wide (
    .clk       (clk),
    .test_mode (1'b0),
    .wr_en     (wide_wr_en),
    .wr_addr   (wide_wr_addr),
    .wr_data   (wide_wr_data),
    .rd_en     (wide_rd_en),
    .rd_addr   (wide_rd_addr),
    .rd_data   (wide_rd_data)
  );

  // 2p 256x16
  logic        narrow_wr_en = 0;
  logic [7:0]  narrow_wr_addr = 0;
  logic [15:0] narrow_wr_data = 0;
  logic        narrow_rd_en = 0;
  logic [7:0]  narrow_rd_addr = 0;
  logic [15:0] narrow_rd_data;

  sfb_sram_2p_256x16 u_narrow (
    .clk       (clk),
    .test_mode (1'b0),
    .wr_en     (narrow_wr_en),
    .wr_addr   (narrow_wr_addr),
    .wr_data   (narrow_wr_data),
    .rd_en     (narrow_rd_en),
    .rd_addr   (narrow_rd_addr),
    .rd_data   (narrow_rd_data)
  );

  // 1p 256x48
  logic        single_en = 0;
  logic        single_we = 0;
  logic [7:0]  single_addr = 0;
  logic [47:0] single_wr_data = 0;
  logic [47:0] single_rd_data;

  sfb_sram_1p_256x48 u_single (
    .clk       (clk),
    .test_mode (1'b0),
    .en        (single_en),
    .we        (single_we),
    .addr      (single_addr),
    .wr_data   (single_wr_data),
    .rd_data   (single_rd_data)
  );

  // reference contents and the data each wrapper should show
  logic [31:0] wide_memory [256];
  logic [15:0] narrow_memory [256];
  logic [47:0] single_memory [256];
  logic [31:0] wide_expected;
  logic [15:0] narrow_expected;
  logic [47:0] single_expected;
  bit          wide_read_last = 0;
  bit          narrow_read_last = 0;
  bit          single_read_last = 0;
  bit          wide_valid = 0;
  bit          narrow_valid = 0;
  bit          single_valid = 0;

  int wide_reads = 0, wide_read_errors = 0, wide_holds = 0, wide_hold_errors = 0;
  int narrow_reads = 0, narrow_read_errors = 0, narrow_holds = 0, narrow_hold_errors = 0;
  int single_reads = 0, single_read_errors = 0, single_holds = 0, single_hold_errors = 0;
  int single_holds_after_write = 0, single_hold_after_write_errors = 0;
  bit single_written_since_read = 0;
  int cycle = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      wide_memory[i] = $urandom;
      narrow_memory[i] = 16'($urandom);
      single_memory[i] = {16'($urandom), 32'($urandom)};
    end
  end

  // fill every entry first, so that no read sees an unwritten word
  function automatic bit filling();
    return cycle < 256;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // check what the last cycle's read left on the outputs
    if (wide_valid) begin
      if (wide_read_last) begin
        wide_reads++;
        if (wide_rd_data !== wide_expected) begin
          wide_read_errors++;
          if (wide_read_errors <= 5) $display("2p 256x32 read: %h, expected %h, cycle %0d", wide_rd_data, wide_expected, cycle);
        end
      end else begin
        wide_holds++;
        if (wide_rd_data !== wide_expected) wide_hold_errors++;
      end
    end
    if (narrow_valid) begin
      if (narrow_read_last) begin
        narrow_reads++;
        if (narrow_rd_data !== narrow_expected) begin
          narrow_read_errors++;
          if (narrow_read_errors <= 5) $display("2p 256x16 read: %h, expected %h, cycle %0d", narrow_rd_data, narrow_expected, cycle);
        end
      end else begin
        narrow_holds++;
        if (narrow_rd_data !== narrow_expected) narrow_hold_errors++;
      end
    end
    if (single_valid) begin
      if (single_read_last) begin
        single_reads++;
        if (single_rd_data !== single_expected) begin
          single_read_errors++;
          if (single_read_errors <= 5) $display("1p 256x48 read: %h, expected %h, cycle %0d", single_rd_data, single_expected, cycle);
        end
      end else if (single_written_since_read) begin
        single_holds_after_write++;
        if (single_rd_data !== single_expected) single_hold_after_write_errors++;
      end else begin
        single_holds++;
        if (single_rd_data !== single_expected) single_hold_errors++;
      end
    end

    // accesses presented at this edge take effect at it, as from the core's registers
    wide_read_last <= wide_rd_en;
    if (wide_rd_en) begin
      wide_expected <= wide_memory[wide_rd_addr];
      wide_valid <= 1;
    end
    if (wide_wr_en) wide_memory[wide_wr_addr] <= wide_wr_data;

    narrow_read_last <= narrow_rd_en;
    if (narrow_rd_en) begin
      narrow_expected <= narrow_memory[narrow_rd_addr];
      narrow_valid <= 1;
    end
    if (narrow_wr_en) narrow_memory[narrow_wr_addr] <= narrow_wr_data;

    single_read_last <= single_en && !single_we;
    if (single_en && !single_we) begin
      single_expected <= single_memory[single_addr];
      single_valid <= 1;
      single_written_since_read <= 0;
    end
    if (single_en && single_we) begin
      single_memory[single_addr] <= single_wr_data;
      single_written_since_read <= 1;
    end

    // next accesses; a 2p read never takes the entry written in the same cycle
    if (filling()) begin
      wide_wr_en <= 1;
      wide_wr_addr <= 8'(cycle);
      wide_rd_en <= 0;
      narrow_wr_en <= 1;
      narrow_wr_addr <= 8'(cycle);
      narrow_rd_en <= 0;
      single_en <= 1;
      single_we <= 1;
      single_addr <= 8'(cycle);
    end else begin
      automatic logic [7:0] wide_write = 8'($urandom);
      automatic logic [7:0] narrow_write = 8'($urandom);
      automatic logic [7:0] wide_read = 8'($urandom);
      automatic logic [7:0] narrow_read = 8'($urandom);
      // half of the reads take the entry written in the cycle before
      if ($urandom_range(1)) wide_read = wide_wr_addr;
      if ($urandom_range(1)) narrow_read = narrow_wr_addr;
      wide_wr_en <= $urandom_range(1);
      wide_wr_addr <= wide_write;
      wide_rd_en <= $urandom_range(1) && wide_read != wide_write;
      wide_rd_addr <= wide_read;
      narrow_wr_en <= $urandom_range(1);
      narrow_wr_addr <= narrow_write;
      narrow_rd_en <= $urandom_range(1) && narrow_read != narrow_write;
      narrow_rd_addr <= narrow_read;
      single_en <= $urandom_range(3) != 0;
      single_we <= $urandom_range(1);
      single_addr <= $urandom_range(1) ? single_addr : 8'($urandom);
    end
    wide_wr_data <= $urandom;
    narrow_wr_data <= 16'($urandom);
    single_wr_data <= {16'($urandom), 32'($urandom)};
  end

  function automatic bit report(string name, int reads, int read_errors, int holds, int hold_errors);
    $display("%-10s %-10s reads %0d, wrong %0d, holds %0d, wrong %0d",
             (read_errors == 0 && hold_errors == 0) ? "pass" : "FAIL", name, reads, read_errors, holds, hold_errors);
    return read_errors == 0 && hold_errors == 0;
  endfunction

  initial begin
    int passed;
    int failed;
    repeat (CYCLES) @(posedge clk);
    passed = 0;
    failed = 0;
    if (report("2p_256x32", wide_reads, wide_read_errors, wide_holds, wide_hold_errors)) passed++; else failed++;
    if (report("2p_256x16", narrow_reads, narrow_read_errors, narrow_holds, narrow_hold_errors)) passed++; else failed++;
    if (report("1p_256x48", single_reads, single_read_errors, single_holds, single_hold_errors)) passed++; else failed++;
    $display("%-10s %-10s holds across a write %0d, wrong %0d (informative: the product's macro keeps its output)",
             single_hold_after_write_errors == 0 ? "same" : "differs", "1p_256x48",
             single_holds_after_write, single_hold_after_write_errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
