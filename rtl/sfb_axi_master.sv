module sfb_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_wdata,
  output logic [7:0]   m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [63:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [7:0]   role,
  input  logic         link_flush,
  input  logic         rx_frame_valid,
  input  logic [2:0]   rx_frame_vc,
  input  logic [6:0]   rx_frame_words,
  output logic         rxb_req,
  input  logic         rxb_gnt,
  output logic [7:0]   rxb_addr,
  input  logic [63:0]  rxb_rd_data,
  input  logic [15:0]  rxb_rd_flag,
  output logic [7:0]   slot_free,
  output logic         txb_req,
  input  logic         txb_gnt,
  output logic [7:0]   txb_addr,
  output logic [63:0]  txb_data,
  output logic [15:0]  txb_flag,
  output logic         post_valid,
  output logic [2:0]   post_vc,
  output logic [6:0]   post_words,
  input  logic [7:0]   tx_slot_busy
);


  import sfb_pkg::KIND_WRITE;
  import sfb_pkg::KIND_READ;
  import sfb_pkg::KIND_READ_REPLY;
  import sfb_pkg::KIND_WRITE_RESP;

  localparam int WRITE_FIFO_DEPTH = 6;
  localparam int READ_FIFO_DEPTH = 16;

  localparam logic [1:0] HEADER_IDLE = 2'd0;
  localparam logic [1:0] HEADER_READ = 2'd1;
  localparam logic [1:0] HEADER_DECODED = 2'd2;

  localparam logic [1:0] OP_HEADER = 2'd0;
  localparam logic [1:0] OP_STROBE = 2'd1;
  localparam logic [1:0] OP_DATA = 2'd2;

  localparam logic [1:0] RESP_OKAY = 2'b00;

  // the header gives the layout, so the frame length and the flags are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  unused_frame_words;
  logic [15:0] unused_read_flag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_frame_words = rx_frame_words;
  assign unused_read_flag = rxb_rd_flag;

  // b and r input registers
  logic        b_valid_q;
  logic        b_ready_q;
  logic [3:0]  b_id_q;
  logic [1:0]  b_resp_q;
  logic        r_valid_q;
  logic        r_ready_q;
  logic [3:0]  r_id_q;
  logic [63:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        r_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      m_axi_rready <= 1'b0;
      b_valid_q <= 1'b0;
      b_ready_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      m_axi_rready <= 1'b1;
      b_valid_q <= m_axi_bvalid;
      b_ready_q <= m_axi_bready;
      r_valid_q <= m_axi_rvalid;
      r_ready_q <= m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q <= m_axi_bid;
    b_resp_q <= m_axi_bresp;
    r_id_q <= m_axi_rid;
    r_data_q <= m_axi_rdata;
    r_resp_q <= m_axi_rresp;
    r_last_q <= m_axi_rlast;
  end

  // per virtual channel state
  logic [7:0]  frame_ready;
  logic [7:0]  read_wait;
  logic [7:0]  read_active;
  logic [7:0]  read_flushed;
  logic [7:0]  reply_pending;
  logic [7:0]  header_ready;
  logic [7:0]  last_pending;
  logic [7:0]  write_flushed;
  logic [7:0]  wresp_ready;
  logic [3:0]  write_count [8];
  logic [4:0]  write_tag [8];
  logic [3:0]  write_id [8];
  logic [1:0]  write_resp [8];
  logic [4:0]  read_tag [8];
  logic [3:0]  read_id [8];
  logic [3:0]  read_last_beat [8];
  logic [3:0]  read_count [8];
  logic [31:0] read_resp [8];

  // round robin over committed frames
  logic [7:0]  blocked;
  logic [7:0]  eligible;
  logic [2:0]  last_selected;
  logic        select_found;
  logic [2:0]  select_vc;
  logic [2:0]  candidate;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      blocked[v] = read_active[v] || reply_pending[v] || last_pending[v] || write_flushed[v];
    end
  end

  // eligibility is registered for timing, which is safe because the header stage is busy in the cycle after a selection
  // and a read checks its transmit slot again at dispatch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= 8'h00;
    end else begin
      for (int v = 0; v < 8; v++) begin
        eligible[v] <= frame_ready[v] && !blocked[v] && !(read_wait[v] && tx_slot_busy[v]) && write_count[v] != 4'hF && !link_flush;
      end
    end
  end

  always_comb begin
    select_found = 1'b0;
    select_vc = 3'd0;
    candidate = 3'd0;
    for (int step = 1; step <= 8; step++) begin
      candidate = last_selected + 3'(step);
      if (!select_found && eligible[candidate]) begin
        select_found = 1'b1;
        select_vc = candidate;
      end
    end
  end

  // header stage
  logic [1:0]  header_state;
  logic [2:0]  header_vc;
  logic [31:0] header_word;
  logic [31:0] header_addr;
  logic [1:0]  header_kind;
  logic [4:0]  header_beats;
  logic [3:0]  header_id;
  logic [4:0]  header_last_beat;
  logic        header_last_frame;
  logic [3:0]  check_id;
  logic [7:0]  id_busy;
  logic        id_clear;
  logic [4:0]  read_beats;
  logic [5:0]  read_credit_need;
  logic        read_credit_ok;
  logic        header_decoded;
  logic        dispatch_read;
  logic        defer_read;
  logic        dispatch_write;
  logic        discard_frame;
  logic [60:0] request_fields;

  // read and write credit
  logic [4:0]  pending_beats;
  logic [4:0]  read_fifo_count;
  logic [3:0]  write_used;
  logic        write_credit_ok;

  // slices and queues
  logic        aw_in_ready;
  logic        ar_in_ready;
  logic [60:0] aw_out;
  logic [60:0] ar_out;
  logic [1:0]  queue_valid;
  logic [2:0]  queue_vc [2];
  logic [4:0]  queue_last_beat [2];
  logic [1:0]  queue_flushed;

  // a write frame that more frames of its burst follow holds 27 beats and carries 31
  assign header_kind = header_word[1:0];
  assign header_beats = header_word[11:7];
  assign header_id = header_word[31:28];
  assign header_last_frame = header_beats != 5'd31;
  assign header_last_beat = header_last_frame ? header_beats : 5'd26;
  // a frame dispatched in the flush cycle belongs to the old link and is marked like every other
  assign header_decoded = header_state == HEADER_DECODED;

  // reads hold at most sixteen beats, so a longer count field is cut to four bits
  assign read_beats = {1'b0, header_beats[3:0]} + 5'd1;

  assign dispatch_read = header_decoded && header_kind == KIND_READ && !tx_slot_busy[header_vc] && ar_in_ready && read_credit_ok && id_clear;
  assign defer_read = header_decoded && header_kind == KIND_READ && tx_slot_busy[header_vc];
  assign dispatch_write = header_decoded && header_kind == KIND_WRITE && aw_in_ready && !queue_valid[1] && id_clear;
  assign discard_frame = header_decoded && header_kind[1];

  // id, addr, len, size, burst, lock, cache, prot, qos
  logic [7:0]  request_length;

  assign request_length = header_kind == KIND_READ ? {4'h0, header_beats[3:0]} : {3'b000, header_last_beat};
  assign request_fields = {header_id, header_addr, request_length, {1'b0, header_word[13:12]}, header_word[15:14], header_word[16], header_word[20:17], header_word[23:21], header_word[27:24]};

  sfb_axi_output_slice #(
    .WIDTH     (61)
  ) u_aw_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dispatch_write),
    .in_ready  (aw_in_ready),
    .in_data   (request_fields),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (aw_out)
  );

  sfb_axi_output_slice #(
    .WIDTH     (61)
  ) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dispatch_read),
    .in_ready  (ar_in_ready),
    .in_data   (request_fields),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_out)
  );

  assign {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos} = aw_out;
  assign {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos} = ar_out;

  // write bursts whose aw has been issued, in order
  logic [4:0]  body_beat;
  logic        body_strobe_needed;
  logic        body_strobe;
  logic        body_data;
  logic        body_last;
  logic [4:0]  body_strobe_entry;
  logic [4:0]  body_data_entry;

  assign body_strobe = queue_valid[0] && !queue_flushed[0] && body_strobe_needed;
  assign body_data = queue_valid[0] && !body_strobe && write_credit_ok;
  assign body_last = body_beat == queue_last_beat[0];
  assign body_strobe_entry = queue_last_beat[0] + 5'd2 + {3'b000, body_beat[4:3]};
  assign body_data_entry = body_beat + 5'd1;

  // receive buffer read requests, one in the register until granted
  logic        op_valid;
  logic        op_done;
  logic        op_free;
  logic [1:0]  op_type;
  logic [2:0]  op_vc;
  logic [2:0]  op_lane;
  logic        op_last;
  logic        op_frame_end;
  logic        op_flushed;
  logic        header_load;
  logic        body_load;
  logic        body_pop;

  assign op_done = op_valid && (!rxb_req || rxb_gnt);
  assign op_free = !op_valid || op_done;
  assign header_load = op_free && header_state == HEADER_IDLE && select_found;
  assign body_load = op_free && !header_load && (body_strobe || body_data);
  assign body_pop = body_load && body_data && body_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      rxb_req <= 1'b0;
      rxb_addr <= 8'h00;
      op_type <= OP_HEADER;
      op_vc <= 3'd0;
      op_lane <= 3'd0;
      op_last <= 1'b0;
      op_frame_end <= 1'b0;
      op_flushed <= 1'b0;
    end else if (header_load) begin
      op_valid <= 1'b1;
      rxb_req <= 1'b1;
      rxb_addr <= {select_vc, 5'd0};
      op_type <= OP_HEADER;
      op_vc <= select_vc;
      op_lane <= 3'd0;
      op_last <= 1'b0;
      op_frame_end <= 1'b0;
      op_flushed <= link_flush;
    end else if (body_load) begin
      op_valid <= 1'b1;
      rxb_req <= !queue_flushed[0];
      op_vc <= queue_vc[0];
      op_lane <= body_beat[2:0];
      op_last <= body_last;
      op_frame_end <= body_last && !queue_flushed[0];
      op_flushed <= queue_flushed[0] || link_flush;
      if (body_strobe) begin
        rxb_addr <= {queue_vc[0], body_strobe_entry};
        op_type <= OP_STROBE;
      end else begin
        rxb_addr <= {queue_vc[0], body_data_entry};
        op_type <= OP_DATA;
      end
    end else if (op_free) begin
      op_valid <= 1'b0;
      rxb_req <= 1'b0;
      op_flushed <= 1'b0;
    end else if (link_flush) begin
      op_flushed <= 1'b1;
    end
  end

  // burst queue and the position in its head burst
  logic        queue_push;
  logic [2:0]  push_vc;
  logic [4:0]  push_last_beat;

  assign queue_push = dispatch_write;
  assign push_vc = header_vc;
  assign push_last_beat = header_last_beat;

  logic [1:0]  queue_valid_next;
  logic [1:0]  queue_flushed_next;

  always_comb begin
    queue_valid_next = queue_valid;
    queue_flushed_next = queue_flushed;
    if (body_pop) begin
      queue_valid_next = {queue_valid[1] && queue_push, queue_valid[1] || queue_push};
      queue_flushed_next = {1'b0, queue_valid[1] && queue_flushed[1]};
    end else if (queue_push) begin
      queue_valid_next = {queue_valid[0], 1'b1};
    end
    if (link_flush) begin
      queue_flushed_next = queue_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      queue_flushed <= 2'b00;
      body_beat <= 5'd0;
      body_strobe_needed <= 1'b1;
    end else begin
      queue_valid <= queue_valid_next;
      queue_flushed <= queue_flushed_next;

      if (body_pop) begin
        body_beat <= 5'd0;
        body_strobe_needed <= 1'b1;
      end else if (body_load && body_strobe) begin
        body_strobe_needed <= 1'b0;
      end else if (body_load) begin
        body_beat <= body_beat + 5'd1;
        body_strobe_needed <= body_beat[2:0] == 3'd7;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (body_pop) begin
      queue_vc[0] <= queue_valid[1] ? queue_vc[1] : push_vc;
      queue_last_beat[0] <= queue_valid[1] ? queue_last_beat[1] : push_last_beat;
      queue_vc[1] <= push_vc;
      queue_last_beat[1] <= push_last_beat;
    end else if (queue_push && !queue_valid[0]) begin
      queue_vc[0] <= push_vc;
      queue_last_beat[0] <= push_last_beat;
    end else if (queue_push) begin
      queue_vc[1] <= push_vc;
      queue_last_beat[1] <= push_last_beat;
    end
  end

  // return pipeline, aligned with the read data two cycles after the grant
  logic [1:0]  return_valid;
  logic [1:0]  return_type [2];
  logic [2:0]  return_vc [2];
  logic [2:0]  return_lane [2];
  logic [1:0]  return_last;
  logic [1:0]  return_frame_end;
  logic [1:0]  return_flushed;
  logic        return_header;
  logic        return_strobe;
  logic        return_data;
  logic        return_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
      return_flushed <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], op_done};
      return_flushed[0] <= op_flushed || link_flush;
      return_flushed[1] <= return_flushed[0] || link_flush;
    end
  end

  always_ff @(posedge clk) begin
    return_type[0] <= op_type;
    return_vc[0] <= op_vc;
    return_lane[0] <= op_lane;
    return_last[0] <= op_last;
    return_frame_end[0] <= op_frame_end;
    return_type[1] <= return_type[0];
    return_vc[1] <= return_vc[0];
    return_lane[1] <= return_lane[0];
    return_last[1] <= return_last[0];
    return_frame_end[1] <= return_frame_end[0];
  end

  assign return_dropped = return_flushed[1] || link_flush;
  assign return_header = return_valid[1] && return_type[1] == OP_HEADER && !return_dropped;
  assign return_strobe = return_valid[1] && return_type[1] == OP_STROBE && !return_dropped;
  assign return_data = return_valid[1] && return_type[1] == OP_DATA;

  // the credit check is registered, which is safe because only a dispatch raises the sum and no dispatch follows another directly
  logic [4:0]  credit_beats;

  assign credit_beats = return_header ? {1'b0, rxb_rd_data[10:7]} + 5'd1 : read_beats;
  assign read_credit_need = {1'b0, pending_beats} + {1'b0, read_fifo_count} + {1'b0, credit_beats};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_credit_ok <= 1'b0;
    end else begin
      read_credit_ok <= read_credit_need <= 6'(READ_FIFO_DEPTH);
    end
  end

  // header decode and dispatch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_state <= HEADER_IDLE;
      header_vc <= 3'd0;
      last_selected <= 3'd7;
    end else if (link_flush) begin
      header_state <= HEADER_IDLE;
    end else if (header_load) begin
      header_state <= HEADER_READ;
      header_vc <= select_vc;
      last_selected <= select_vc;
    end else if (return_header) begin
      header_state <= HEADER_DECODED;
    end else if (dispatch_read || defer_read || dispatch_write || discard_frame) begin
      header_state <= HEADER_IDLE;
    end
  end

  // a frame waits while another vc has a transaction of its id outstanding, so that r and b find
  // their vc by id. only this stage issues, so a check made a cycle early can only be stale busy.
  assign check_id = return_header ? rxb_rd_data[31:28] : header_id;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      id_busy[v] = header_vc != 3'(v) && ((write_count[v] != 4'd0 && write_id[v] == check_id) || (read_active[v] && read_id[v] == check_id));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_clear <= 1'b0;
    end else begin
      id_clear <= id_busy == 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (return_header) begin
      header_word <= rxb_rd_data[31:0];
      header_addr <= rxb_rd_data[63:32];
    end
  end

  // strobe words for the next eight beats
  logic [63:0] strobe_entry;
  logic [7:0]  return_strobe_byte;

  always_ff @(posedge clk) begin
    if (return_strobe) begin
      strobe_entry <= rxb_rd_data;
    end
  end

  always_comb begin
    return_strobe_byte = strobe_entry[8 * return_lane[1] +: 8];
    if (return_dropped) begin
      return_strobe_byte = 8'h00;
    end
  end

  // w beats wait here for the output registers
  logic [63:0] write_fifo_data [WRITE_FIFO_DEPTH];
  logic [7:0]  write_fifo_strb [WRITE_FIFO_DEPTH];
  logic        write_fifo_last [WRITE_FIFO_DEPTH];
  logic [2:0]  write_fifo_head;
  logic [2:0]  write_fifo_tail;
  logic [2:0]  write_fifo_count;
  logic        write_fifo_pop;
  logic        w_skid_valid;
  logic [63:0] w_skid_data;
  logic [7:0]  w_skid_strb;
  logic        w_skid_last;
  logic        w_load;
  logic [7:0]  w_head_strb;

  assign write_fifo_pop = write_fifo_count != 3'd0 && !w_skid_valid;
  assign w_load = !m_axi_wvalid || m_axi_wready;
  assign w_head_strb = link_flush ? 8'h00 : write_fifo_strb[write_fifo_head];

  always_comb begin
    write_used = {1'b0, write_fifo_count};
    write_used = write_used + {3'b000, op_valid && op_type == OP_DATA};
    write_used = write_used + {3'b000, return_valid[0] && return_type[0] == OP_DATA};
    write_used = write_used + {3'b000, return_valid[1] && return_type[1] == OP_DATA};
  end

  assign write_credit_ok = write_used < 4'(WRITE_FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_fifo_head <= 3'd0;
      write_fifo_tail <= 3'd0;
      write_fifo_count <= 3'd0;
    end else begin
      if (return_data) begin
        write_fifo_tail <= write_fifo_tail == 3'(WRITE_FIFO_DEPTH - 1) ? 3'd0 : write_fifo_tail + 3'd1;
      end
      if (write_fifo_pop) begin
        write_fifo_head <= write_fifo_head == 3'(WRITE_FIFO_DEPTH - 1) ? 3'd0 : write_fifo_head + 3'd1;
      end
      write_fifo_count <= write_fifo_count + 3'(return_data) - 3'(write_fifo_pop);
    end
  end

  // a restart turns every beat not yet presented into a write with no strobes
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WRITE_FIFO_DEPTH; entry++) begin
      if (return_data && write_fifo_tail == 3'(entry)) begin
        write_fifo_data[entry] <= return_flushed[1] ? 64'h0 : rxb_rd_data;
        write_fifo_strb[entry] <= return_strobe_byte;
        write_fifo_last[entry] <= return_last[1];
      end else if (link_flush) begin
        write_fifo_strb[entry] <= 8'h00;
      end
    end
  end

  // the ready pin only enables the output registers, and the skid register takes a beat popped in a stalled cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wdata <= 64'h0;
      m_axi_wstrb <= 8'h00;
      m_axi_wlast <= 1'b0;
      w_skid_valid <= 1'b0;
    end else if (w_load) begin
      if (w_skid_valid) begin
        m_axi_wvalid <= 1'b1;
        m_axi_wdata <= w_skid_data;
        m_axi_wstrb <= link_flush ? 8'h00 : w_skid_strb;
        m_axi_wlast <= w_skid_last;
        w_skid_valid <= 1'b0;
      end else begin
        m_axi_wvalid <= write_fifo_pop;
        if (write_fifo_pop) begin
          m_axi_wdata <= write_fifo_data[write_fifo_head];
          m_axi_wstrb <= w_head_strb;
          m_axi_wlast <= write_fifo_last[write_fifo_head];
        end
      end
    end else if (write_fifo_pop) begin
      w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!w_load && write_fifo_pop) begin
      w_skid_data <= write_fifo_data[write_fifo_head];
      w_skid_strb <= w_head_strb;
      w_skid_last <= write_fifo_last[write_fifo_head];
    end else if (link_flush) begin
      w_skid_strb <= 8'h00;
    end
  end

  // r beats
  logic        r_beat;
  logic [7:0]  read_hit;
  logic [2:0]  r_vc;
  logic        r_known;
  logic [3:0]  r_count;
  logic [3:0]  r_remaining;
  logic        r_end;
  logic        r_store;
  logic        r_write;
  logic [4:0]  r_retired;

  assign r_beat = r_valid_q && r_ready_q;

  // an id is outstanding on one vc at most
  always_comb begin
    r_vc = 3'd0;
    for (int v = 0; v < 8; v++) begin
      read_hit[v] = r_beat && read_active[v] && read_id[v] == r_id_q;
      r_vc = r_vc | (read_hit[v] ? 3'(v) : 3'd0);
    end
  end

  assign r_known = read_hit != 8'h00;
  assign r_count = read_count[r_vc];
  assign r_remaining = read_last_beat[r_vc] - r_count;

  // an early rlast ends the read and returns the credit of the beats that never came
  assign r_end = r_last_q || r_remaining == 4'd0;
  assign r_store = r_known && !read_flushed[r_vc] && !link_flush;
  assign r_retired = r_end ? {1'b0, r_remaining} + 5'd1 : 5'd1;

  // every beat is written at the tail and only a stored beat moves it, which keeps the channel lookup off the write enables
  assign r_write = r_beat && !read_fifo_count[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_beats <= 5'd0;
    end else begin
      pending_beats <= pending_beats + (dispatch_read ? read_beats : 5'd0) - (r_known ? r_retired : 5'd0);
    end
  end

  // reply beats wait here for the transmit buffer port
  logic [63:0] read_fifo_data [READ_FIFO_DEPTH];
  logic [2:0]  read_fifo_vc [READ_FIFO_DEPTH];
  logic [3:0]  read_fifo_beat [READ_FIFO_DEPTH];
  logic        read_fifo_last [READ_FIFO_DEPTH];
  logic [3:0]  read_fifo_head;
  logic [3:0]  read_fifo_tail;
  logic        read_fifo_pop;

  always_ff @(posedge clk) begin
    if (r_write) begin
      read_fifo_data[read_fifo_tail] <= r_data_q;
      read_fifo_vc[read_fifo_tail] <= r_vc;
      read_fifo_beat[read_fifo_tail] <= r_count;
      read_fifo_last[read_fifo_tail] <= r_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fifo_head <= 4'd0;
      read_fifo_tail <= 4'd0;
      read_fifo_count <= 5'd0;
    end else if (link_flush) begin
      read_fifo_head <= 4'd0;
      read_fifo_tail <= 4'd0;
      read_fifo_count <= 5'd0;
    end else begin
      read_fifo_tail <= read_fifo_tail + 4'(r_store);
      read_fifo_head <= read_fifo_head + 4'(read_fifo_pop);
      read_fifo_count <= read_fifo_count + 5'(r_store) - 5'(read_fifo_pop);
    end
  end

  // b responses
  logic        b_beat;
  logic [7:0]  write_hit;

  assign b_beat = b_valid_q && b_ready_q;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      write_hit[v] = b_beat && write_count[v] != 4'd0 && write_id[v] == b_id_q;
    end
  end

  // transmit buffer writes, headers ahead of reply beats
  logic [7:0]  wresp_candidates;
  logic        wresp_found;
  logic [2:0]  wresp_vc;
  logic        reply_found;
  logic [2:0]  reply_vc;
  logic        txb_free;
  logic        load_wresp;
  logic        load_reply;
  logic        txb_post;
  logic        txb_post_reply;
  logic [2:0]  txb_post_vc;
  logic [6:0]  txb_post_words;
  logic        post_reply;

  assign wresp_candidates = wresp_ready & ~tx_slot_busy;

  always_comb begin
    wresp_found = 1'b0;
    wresp_vc = 3'd0;
    reply_found = 1'b0;
    reply_vc = 3'd0;
    for (int v = 7; v >= 0; v--) begin
      if (wresp_candidates[v]) begin
        wresp_found = 1'b1;
        wresp_vc = 3'(v);
      end
      if (header_ready[v]) begin
        reply_found = 1'b1;
        reply_vc = 3'(v);
      end
    end
  end

  assign txb_free = !txb_req || txb_gnt;
  // a header loaded in the flush cycle is written but never posted
  assign load_wresp = txb_free && wresp_found;
  assign load_reply = txb_free && !wresp_found && reply_found;
  assign read_fifo_pop = txb_free && !wresp_found && !reply_found && read_fifo_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txb_req <= 1'b0;
      txb_addr <= 8'h00;
      txb_data <= 64'h0;
      txb_flag <= 16'h0000;
      txb_post <= 1'b0;
      txb_post_reply <= 1'b0;
      txb_post_vc <= 3'd0;
      txb_post_words <= 7'd0;
    end else if (load_wresp) begin
      txb_req <= 1'b1;
      txb_addr <= {wresp_vc, 5'd0};
      txb_data <= {32'h0, 18'h0, write_resp[wresp_vc], 5'd0, write_tag[wresp_vc], KIND_WRITE_RESP};
      txb_flag <= 16'h0100;
      txb_post <= !link_flush;
      txb_post_reply <= 1'b0;
      txb_post_vc <= wresp_vc;
      txb_post_words <= 7'd2;
    end else if (load_reply) begin
      txb_req <= 1'b1;
      txb_addr <= {reply_vc, 5'd0};
      txb_data <= {read_resp[reply_vc], 20'h0, 1'b0, read_last_beat[reply_vc], read_tag[reply_vc], KIND_READ_REPLY};
      txb_flag <= 16'h0000;
      txb_post <= !link_flush;
      txb_post_reply <= 1'b1;
      txb_post_vc <= reply_vc;
      txb_post_words <= {1'b0, {1'b0, read_last_beat[reply_vc]} + 5'd2, 1'b0};
    end else if (read_fifo_pop) begin
      txb_req <= 1'b1;
      txb_addr <= {read_fifo_vc[read_fifo_head], {1'b0, read_fifo_beat[read_fifo_head]} + 5'd1};
      txb_data <= read_fifo_data[read_fifo_head];
      txb_flag <= read_fifo_last[read_fifo_head] ? 16'h0100 : 16'h0000;
      txb_post <= 1'b0;
    end else if (txb_free) begin
      txb_req <= 1'b0;
      txb_post <= 1'b0;
    end else if (link_flush) begin
      txb_post <= 1'b0;
    end
  end

  // post in the cycle after the header's grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_vc <= 3'd0;
      post_words <= 7'd0;
      post_reply <= 1'b0;
    end else begin
      post_valid <= txb_req && txb_gnt && txb_post && !link_flush;
      post_vc <= txb_post_vc;
      post_words <= txb_post_words;
      post_reply <= txb_post_reply;
    end
  end

  // per virtual channel bookkeeping
  logic [3:0]  write_count_next [8];
  logic [7:0]  read_active_next;
  logic [7:0]  read_ends;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      write_count_next[v] = write_count[v];
      if (dispatch_write && header_vc == 3'(v)) begin
        write_count_next[v] = write_count_next[v] + 4'd1;
      end
      if (write_hit[v]) begin
        write_count_next[v] = write_count_next[v] - 4'd1;
      end
      read_ends[v] = r_last_q || read_count[v] == read_last_beat[v];
      read_active_next[v] = read_active[v];
      if (dispatch_read && header_vc == 3'(v)) begin
        read_active_next[v] = 1'b1;
      end else if (read_hit[v] && read_ends[v]) begin
        read_active_next[v] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 8'h00;
      read_wait <= 8'h00;
      read_active <= 8'h00;
      read_flushed <= 8'h00;
      reply_pending <= 8'h00;
      header_ready <= 8'h00;
      last_pending <= 8'h00;
      write_flushed <= 8'h00;
      wresp_ready <= 8'h00;
      slot_free <= 8'h00;
      for (int v = 0; v < 8; v++) begin
        write_count[v] <= 4'd0;
        write_resp[v] <= RESP_OKAY;
        read_count[v] <= 4'd0;
        read_resp[v] <= 32'h0;
      end
    end else begin
      for (int v = 0; v < 8; v++) begin
        // committed request frames
        if (link_flush) begin
          frame_ready[v] <= 1'b0;
        end else if (rx_frame_valid && rx_frame_vc == 3'(v) && !role[v]) begin
          frame_ready[v] <= 1'b1;
        end else if (header_load && select_vc == 3'(v)) begin
          frame_ready[v] <= 1'b0;
        end else if (defer_read && header_vc == 3'(v)) begin
          frame_ready[v] <= 1'b1;
        end

        // a read waits in the receive buffer until its transmit slot is free
        if (link_flush) begin
          read_wait[v] <= 1'b0;
        end else if (defer_read && header_vc == 3'(v)) begin
          read_wait[v] <= 1'b1;
        end else if (dispatch_read && header_vc == 3'(v)) begin
          read_wait[v] <= 1'b0;
        end

        slot_free[v] <= !link_flush && (((dispatch_read || discard_frame) && header_vc == 3'(v)) || (return_data && return_frame_end[1] && !return_dropped && return_vc[1] == 3'(v)));

        // reads
        read_active[v] <= read_active_next[v];
        read_flushed[v] <= read_active_next[v] && (read_flushed[v] || link_flush);
        if (dispatch_read && header_vc == 3'(v)) begin
          read_count[v] <= 4'd0;
        end else if (read_hit[v] && read_active[v]) begin
          read_count[v] <= read_count[v] + 4'd1;
        end

        // the first beat clears the responses of the previous read
        if (read_hit[v] && read_active[v] && read_count[v] == 4'd0) begin
          read_resp[v] <= {30'h0, r_resp_q};
        end else if (read_hit[v] && read_active[v]) begin
          // constant slices only, because yosys writes a variable slice as an out-of-range select that verilator misreads
          for (int beat = 1; beat < 16; beat++) begin
            if (read_count[v] == 4'(beat)) begin
              read_resp[v][2 * beat +: 2] <= r_resp_q;
            end
          end
        end

        if (link_flush) begin
          reply_pending[v] <= 1'b0;
        end else if (dispatch_read && header_vc == 3'(v)) begin
          reply_pending[v] <= 1'b1;
        end else if (post_valid && post_reply && post_vc == 3'(v)) begin
          reply_pending[v] <= 1'b0;
        end

        if (link_flush) begin
          header_ready[v] <= 1'b0;
        end else if (read_fifo_pop && read_fifo_last[read_fifo_head] && read_fifo_vc[read_fifo_head] == 3'(v)) begin
          header_ready[v] <= 1'b1;
        end else if (load_reply && reply_vc == 3'(v)) begin
          header_ready[v] <= 1'b0;
        end

        // writes
        write_count[v] <= write_count_next[v];
        write_flushed[v] <= write_count_next[v] != 4'd0 && (write_flushed[v] || link_flush);

        if (link_flush) begin
          last_pending[v] <= 1'b0;
        end else if (dispatch_write && header_last_frame && header_vc == 3'(v)) begin
          last_pending[v] <= 1'b1;
        end else if (post_valid && !post_reply && post_vc == 3'(v)) begin
          last_pending[v] <= 1'b0;
        end

        if (link_flush || (load_wresp && wresp_vc == 3'(v))) begin
          write_resp[v] <= RESP_OKAY;
        end else if (write_hit[v] && !write_flushed[v] && write_resp[v] == RESP_OKAY) begin
          write_resp[v] <= b_resp_q;
        end

        if (link_flush) begin
          wresp_ready[v] <= 1'b0;
        end else if (write_hit[v] && !write_flushed[v] && last_pending[v] && write_count[v] == 4'd1) begin
          wresp_ready[v] <= 1'b1;
        end else if (load_wresp && wresp_vc == 3'(v)) begin
          wresp_ready[v] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      if (dispatch_read && header_vc == 3'(v)) begin
        read_tag[v] <= header_word[6:2];
        read_id[v] <= header_id;
        read_last_beat[v] <= header_beats[3:0];
      end
      if (dispatch_write && header_vc == 3'(v)) begin
        write_id[v] <= header_id;
      end
      if (dispatch_write && header_last_frame && header_vc == 3'(v)) begin
        write_tag[v] <= header_word[6:2];
      end
    end
  end

endmodule
