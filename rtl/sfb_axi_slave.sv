module sfb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   s_axi_awid,
  input  logic [31:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [63:0]  s_axi_wdata,
  input  logic [7:0]   s_axi_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axi_wlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [31:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [63:0]  id_map,
  input  logic [7:0]   role,
  input  logic         link_flush,
  output logic         txb_req,
  input  logic         txb_gnt,
  output logic [7:0]   txb_addr,
  output logic [63:0]  txb_data,
  output logic [15:0]  txb_flag,
  output logic         post_valid,
  output logic [2:0]   post_vc,
  output logic [6:0]   post_words,
  input  logic [7:0]   tx_slot_busy,
  input  logic [47:0]  tx_slot_safe,
  output logic         request_valid,
  output logic [2:0]   request_vc,
  output logic [63:0]  request_data,
  input  logic         request_taken,
  output logic         rd_alloc_valid,
  input  logic         rd_alloc_ready,
  output logic [3:0]   rd_alloc_id,
  output logic [3:0]   rd_alloc_beats,
  output logic         rd_alloc_last,
  output logic         rd_alloc_error,
  input  logic [4:0]   rd_alloc_tag,
  output logic         rd_refuse_valid,
  input  logic         rd_refuse_ready,
  output logic [8:0]   rd_refuse_beats,
  input  logic         wresp_valid,
  input  logic [4:0]   wresp_tag,
  input  logic [1:0]   wresp_resp
);

  import sfb_pkg::*;

  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] BURST_FIXED = 2'b00;

  // channel buffers
  logic        aw_valid;
  logic        aw_take;
  logic [3:0]  aw_id;
  logic [31:0] aw_addr;
  logic [7:0]  aw_len;
  logic [2:0]  aw_size;
  logic [1:0]  aw_burst;
  logic        aw_lock;
  logic [3:0]  aw_cache;
  logic [2:0]  aw_prot;
  logic [3:0]  aw_qos;

  logic        w_valid;
  logic        w_take;
  logic [63:0] w_data;
  logic [7:0]  w_strb;

  logic        ar_valid;
  logic        ar_take;
  logic [3:0]  ar_id;
  logic [31:0] ar_addr;
  logic [7:0]  ar_len;
  logic [2:0]  ar_size;
  logic [1:0]  ar_burst;
  logic        ar_lock;
  logic [3:0]  ar_cache;
  logic [2:0]  ar_prot;
  logic [3:0]  ar_qos;

  logic        b_push;
  logic        b_room;

  // buffered requests of the old link
  logic        aw_accept;
  logic [1:0]  aw_held;
  logic [1:0]  aw_held_next;
  logic [1:0]  aw_old;
  logic        ar_accept;
  logic [1:0]  ar_held;
  logic [1:0]  ar_held_next;
  logic [1:0]  ar_old;
  logic        link_seen;

  sfb_channel_buffer #(
    .WIDTH (61)
  ) u_aw_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_awvalid),
    .in_ready  (s_axi_awready),
    .in_data   ({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache, s_axi_awprot, s_axi_awqos}),
    .out_valid (aw_valid),
    .out_ready (aw_take),
    .out_data  ({aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_lock, aw_cache, aw_prot, aw_qos})
  );

  // beats are counted from AWLEN, so WLAST is not needed
  sfb_channel_buffer #(
    .WIDTH (72)
  ) u_w_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_wvalid),
    .in_ready  (s_axi_wready),
    .in_data   ({s_axi_wdata, s_axi_wstrb}),
    .out_valid (w_valid),
    .out_ready (w_take),
    .out_data  ({w_data, w_strb})
  );

  sfb_channel_buffer #(
    .WIDTH (61)
  ) u_ar_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_arvalid),
    .in_ready  (s_axi_arready),
    .in_data   ({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache, s_axi_arprot, s_axi_arqos}),
    .out_valid (ar_valid),
    .out_ready (ar_take),
    .out_data  ({ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_lock, ar_cache, ar_prot, ar_qos})
  );

  // Requests still buffered at a restart are answered SLVERR when taken. The flush that follows a
  // core reset finds no earlier link, so it marks nothing.
  assign aw_accept    = s_axi_awvalid && s_axi_awready;
  assign aw_held_next = aw_held + 2'(aw_accept) - 2'(aw_take);
  assign ar_accept    = s_axi_arvalid && s_axi_arready;
  assign ar_held_next = ar_held + 2'(ar_accept) - 2'(ar_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= '0;
      aw_old  <= '0;
      ar_held <= '0;
      ar_old  <= '0;
      link_seen <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      ar_held <= ar_held_next;
      link_seen <= link_seen || link_flush;

      if (link_flush && link_seen) begin
        aw_old <= aw_held_next;
      end else if (aw_take && aw_old != '0) begin
        aw_old <= aw_old - 2'd1;
      end

      if (link_flush && link_seen) begin
        ar_old <= ar_held_next;
      end else if (ar_take && ar_old != '0) begin
        ar_old <= ar_old - 2'd1;
      end
    end
  end

  // write response queue, tag = index, in AW order
  logic       queue_valid [WRITE_TAGS];
  logic       queue_done  [WRITE_TAGS];
  logic       queue_wait  [WRITE_TAGS];
  logic [1:0] queue_resp  [WRITE_TAGS];
  logic [3:0] queue_id    [WRITE_TAGS];
  logic [2:0] queue_vc    [WRITE_TAGS];
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [5:0] queue_used;

  assign b_push = queue_valid[queue_head] && queue_done[queue_head] && b_room;

  sfb_channel_buffer #(
    .WIDTH (6)
  ) u_b_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (b_push),
    .in_ready  (b_room),
    .in_data   ({queue_id[queue_head], queue_resp[queue_head]}),
    .out_valid (s_axi_bvalid),
    .out_ready (s_axi_bready),
    .out_data  ({s_axi_bid, s_axi_bresp})
  );

  // transmit buffer stage
  logic       stage_free;
  logic       stage_last;
  logic [7:0] own_busy;
  logic       post_seen;
  logic       post_settled;
  logic [2:0] post_seen_vc;
  logic [2:0] post_settled_vc;
  logic [7:0] slot_busy;
  logic [5:0] slot_safe [8];
  logic       last_granted;
  logic       write_last_load;
  logic       write_unposted;
  logic       write_granted;
  logic       write_fire;
  logic [2:0] write_post_vc;
  logic [6:0] write_post_words;

  assign stage_free = !txb_req || txb_gnt;

  // write bursts
  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_HEADER,
    WRITE_BEATS,
    WRITE_STROBE,
    WRITE_DRAIN
  } write_state_t;

  write_state_t write_state;
  logic [4:0]   write_tag;
  logic [3:0]   write_id;
  logic [2:0]   write_vc;
  logic [2:0]   write_size;
  logic [1:0]   write_burst;
  logic         write_lock;
  logic [3:0]   write_cache;
  logic [2:0]   write_prot;
  logic [3:0]   write_qos;
  logic [31:0]  frame_addr;
  logic [31:0]  frame_base;
  logic [31:0]  frame_step_base;
  logic [8:0]   beats_left;
  logic [4:0]   frame_beats;
  logic [4:0]   frame_beat;
  logic [1:0]   strobe_entry;
  logic [215:0] strobe_bits;
  logic [255:0] strobe_all;
  logic [63:0]  strobe_word;

  logic [2:0]   aw_vc;
  logic         aw_send;
  logic         aw_wait;
  logic [8:0]   aw_beats;
  logic [31:0]  aw_aligned;
  logic         write_active;
  logic         write_load;
  logic         frame_end;
  logic         entry_clear;
  logic         burst_sent;
  logic         burst_drained;
  logic         burst_done;
  logic         start_burst;
  logic [8:0]   beats_after;
  logic         drain_on_flush;
  logic [31:0]  write_header;
  logic [7:0]   write_entry_addr;
  logic [63:0]  write_entry_data;
  logic [15:0]  write_entry_flag;

  assign aw_vc      = id_map[4 * aw_id +: 3];
  assign aw_send    = role[aw_vc] && !link_flush && aw_old == '0;
  assign aw_beats   = {1'b0, aw_len} + 9'd1;
  assign aw_aligned = aw_addr & (32'hFFFF_FFFF << aw_size);

  // a write of the same id that awaits its response on another vc goes first, since the far end
  // orders writes of one id only within a vc
  always_comb begin
    aw_wait = 1'b0;
    for (int index = 0; index < WRITE_TAGS; index++) begin
      if (queue_valid[index] && queue_id[index] == aw_id && queue_vc[index] != aw_vc) begin
        aw_wait = 1'b1;
      end
    end
  end

  // reads
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ALLOC,
    READ_FINISH,
    READ_REFUSE
  } read_state_t;

  read_state_t read_state;
  logic [3:0]  read_id;
  logic [2:0]  read_vc;
  logic [2:0]  read_size;
  logic [1:0]  read_burst;
  logic        read_lock;
  logic [3:0]  read_cache;
  logic [2:0]  read_prot;
  logic [3:0]  read_qos;
  logic [8:0]  alloc_left;
  logic [8:0]  alloc_after;
  logic [8:0]  frame_left;
  logic [31:0] piece_addr;
  logic [31:0] piece_base;
  logic [31:0] piece_step_base;
  logic [4:0]  piece_beats;
  logic [31:0] read_header;
  logic [61:0] request_fields;

  logic [2:0]  ar_vc;
  logic [8:0]  ar_beats;
  logic [31:0] ar_aligned;
  logic        alloc;
  logic        read_load;

  // tags waiting for their request frames, one burst at most
  logic [4:0]  tag_fifo [16];
  logic [3:0]  tag_read;
  logic [3:0]  tag_write;
  logic [4:0]  tags_held;
  logic        tag_push;

  assign ar_vc      = id_map[4 * ar_id +: 3];
  assign ar_beats   = {1'b0, ar_len} + 9'd1;
  assign ar_aligned = ar_addr & (32'hFFFF_FFFF << ar_size);
  assign alloc      = rd_alloc_valid && rd_alloc_ready;
  assign alloc_after = alloc_left - ({5'd0, rd_alloc_beats} + 9'd1);
  assign tag_push   = alloc && !rd_alloc_error && !link_flush;
  assign piece_beats = (frame_left >= 9'd16) ? 5'd16 : frame_left[4:0];

  // the next read request frame waits in its own register for the transmit engine
  assign read_load   = tags_held != '0 && (!request_valid || request_taken) && !link_flush;
  assign read_header = {read_id, read_qos, read_prot, read_cache, read_lock, read_burst, read_size[1:0],
                        piece_beats - 5'd1, tag_fifo[tag_read], KIND_READ};

  // write production. entries are written in address order, strobes last, so that a frame can
  // follow the engine into a busy slot as far as the engine's safe count allows.
  assign write_active = write_state == WRITE_HEADER || write_state == WRITE_BEATS || write_state == WRITE_STROBE;
  assign frame_end    = strobe_entry == frame_beats[4:3];
  assign entry_clear  = !slot_busy[write_vc] || {1'b0, write_entry_addr[4:0]} < slot_safe[write_vc];

  always_comb begin
    write_load = 1'b0;
    w_take     = 1'b0;
    unique case (write_state)
      WRITE_HEADER: write_load = stage_free && !own_busy[write_vc] && entry_clear && !link_flush;
      WRITE_BEATS: begin
        write_load = stage_free && w_valid && entry_clear;
        w_take     = write_load;
      end
      WRITE_STROBE: write_load = stage_free && entry_clear && (!frame_end || !write_unposted || write_fire);
      WRITE_DRAIN:  w_take     = w_valid;
      default: begin
        write_load = 1'b0;
        w_take     = 1'b0;
      end
    endcase
  end

  assign beats_after    = beats_left - 9'(w_take);
  assign burst_sent     = write_state == WRITE_STROBE && write_load && frame_end && beats_left == 9'd0;
  assign burst_drained  = write_state == WRITE_DRAIN && w_take && beats_left == 9'd1;
  assign burst_done     = burst_sent || burst_drained;
  assign start_burst    = aw_valid && queue_used != 6'(WRITE_TAGS) && !aw_wait && (write_state == WRITE_IDLE || burst_done);
  assign aw_take        = start_burst;
  assign drain_on_flush = link_flush && write_state != WRITE_IDLE && !burst_done && beats_after != 9'd0;

  // a frame that more frames of its burst follow carries 31 as its beat count
  assign write_header = {write_id, write_qos, write_prot, write_cache, write_lock, write_burst, write_size[1:0],
                         (beats_left <= 9'd27) ? frame_beats : 5'd31, write_tag, KIND_WRITE};

  always_comb begin
    write_entry_addr = {write_vc, 5'd0};
    write_entry_data = {frame_addr, write_header};
    write_entry_flag = 16'h0000;
    unique case (write_state)
      WRITE_BEATS: begin
        write_entry_addr = {write_vc, frame_beat + 5'd1};
        write_entry_data = w_data;
      end
      WRITE_STROBE: begin
        write_entry_addr = {write_vc, frame_beats + 5'd2 + {3'd0, strobe_entry}};
        write_entry_data = strobe_word;
        write_entry_flag[FLAG_LAST]     = frame_end;
        write_entry_flag[FLAG_LOW_ONLY] = frame_end && !frame_beats[2];
      end
      default: begin
        write_entry_addr = {write_vc, 5'd0};
        write_entry_data = {frame_addr, write_header};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state  <= WRITE_IDLE;
      beats_left   <= '0;
      frame_beat   <= '0;
      strobe_entry <= '0;
    end else begin
      unique case (write_state)
        WRITE_HEADER: begin
          if (write_load) begin
            frame_beat   <= '0;
            strobe_entry <= '0;
            write_state  <= WRITE_BEATS;
          end
        end

        WRITE_BEATS: begin
          if (write_load) begin
            frame_beat <= frame_beat + 5'd1;
            if (frame_beat == frame_beats) begin
              write_state <= WRITE_STROBE;
            end
          end
        end

        WRITE_STROBE: begin
          if (write_load) begin
            strobe_entry <= strobe_entry + 2'd1;
            if (frame_end) begin
              write_state <= (beats_left != 9'd0) ? WRITE_HEADER : WRITE_IDLE;
            end
          end
        end

        WRITE_DRAIN: begin
          if (burst_drained) begin
            write_state <= WRITE_IDLE;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase

      beats_left <= beats_after;

      if (start_burst) begin
        beats_left  <= aw_beats;
        write_state <= aw_send ? WRITE_HEADER : WRITE_DRAIN;
      end

      // frames in production are dropped, and the rest of the burst is taken and answered SLVERR
      if (drain_on_flush) begin
        write_state <= WRITE_DRAIN;
      end else if (link_flush && write_active && !burst_done) begin
        write_state <= WRITE_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_burst) begin
      write_tag       <= queue_tail;
      write_id        <= aw_id;
      write_vc        <= aw_vc;
      write_size      <= aw_size;
      write_burst     <= aw_burst;
      write_lock      <= aw_lock;
      write_cache     <= aw_cache;
      write_prot      <= aw_prot;
      write_qos       <= aw_qos;
      frame_addr      <= aw_addr;
      frame_base      <= aw_aligned;
      frame_beats     <= (aw_beats > 9'd27) ? 5'd26 : aw_len[4:0];
    end else if (write_state == WRITE_STROBE && write_load && frame_end) begin
      if (write_burst != BURST_FIXED) begin
        frame_addr    <= frame_step_base;
      end
      frame_base      <= frame_step_base;
      frame_beats     <= (beats_left > 9'd27) ? 5'd26 : 5'(beats_left - 9'd1);
    end

    // the next frame's base runs one cycle behind frame_base, which changes at least three cycles before it is used again
    frame_step_base <= frame_base + (32'd27 << write_size);

    // constant slices only, because yosys writes a variable slice as an out-of-range select that verilator misreads
    if (write_state == WRITE_BEATS && write_load) begin
      for (int beat = 0; beat < 27; beat++) begin
        if (frame_beat == 5'(beat)) begin
          strobe_bits[8 * beat +: 8] <= w_strb;
        end
      end
    end
  end

  // strobe entry, bytes past the frame's last beat are zero
  assign strobe_all = {40'd0, strobe_bits};

  always_comb begin
    strobe_word = strobe_all[64 * strobe_entry +: 64];
    for (int j = 0; j < 8; j++) begin
      if ({strobe_entry, 3'(j)} > frame_beats) begin
        strobe_word[8 * j +: 8] = 8'h00;
      end
    end
  end

  // write response queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < WRITE_TAGS; index++) begin
        queue_valid[index] <= 1'b0;
        queue_done[index]  <= 1'b0;
        queue_wait[index]  <= 1'b0;
      end
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      if (wresp_valid && queue_wait[wresp_tag]) begin
        queue_done[wresp_tag] <= 1'b1;
        queue_wait[wresp_tag] <= 1'b0;
      end

      if (burst_sent) begin
        queue_wait[write_tag] <= 1'b1;
      end
      if (burst_drained) begin
        queue_done[write_tag] <= 1'b1;
      end

      // the burst still draining after a restart keeps its entry open until its last beat
      if (link_flush) begin
        for (int index = 0; index < WRITE_TAGS; index++) begin
          if (queue_valid[index] && !queue_done[index] && !(drain_on_flush && write_tag == 5'(index))) begin
            queue_done[index] <= 1'b1;
            queue_wait[index] <= 1'b0;
          end
        end
      end

      if (start_burst) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_done[queue_tail]  <= 1'b0;
        queue_wait[queue_tail]  <= 1'b0;
        queue_tail <= queue_tail + 5'd1;
      end

      if (b_push) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 5'd1;
      end

      queue_used <= queue_used + 6'(start_burst) - 6'(b_push);
    end
  end

  always_ff @(posedge clk) begin
    if (wresp_valid && queue_wait[wresp_tag]) begin
      queue_resp[wresp_tag] <= wresp_resp;
    end
    if (burst_drained) begin
      queue_resp[write_tag] <= RESP_SLVERR;
    end
    if (link_flush) begin
      for (int index = 0; index < WRITE_TAGS; index++) begin
        if (queue_valid[index] && !queue_done[index] && !(drain_on_flush && write_tag == 5'(index))) begin
          queue_resp[index] <= RESP_SLVERR;
        end
      end
    end
    if (start_burst) begin
      queue_id[queue_tail] <= aw_id;
      queue_vc[queue_tail] <= aw_vc;
    end
  end

  // read bursts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state     <= READ_IDLE;
      rd_alloc_valid <= 1'b0;
      rd_alloc_error <= 1'b0;
      rd_alloc_beats <= '0;
      alloc_left     <= '0;
      frame_left     <= '0;
      tag_read       <= '0;
      tag_write      <= '0;
      tags_held      <= '0;
    end else begin
      unique case (read_state)
        // a read whose id maps to a target vc takes no tracker and is answered by the read-reply unit
        READ_IDLE: begin
          if (ar_valid) begin
            rd_alloc_error <= link_flush || ar_old != '0;
            rd_alloc_valid <= role[ar_vc];
            rd_alloc_beats <= (ar_beats > 9'd16) ? 4'd15 : ar_len[3:0];
            alloc_left     <= ar_beats;
            frame_left     <= ar_beats;
            read_state     <= role[ar_vc] ? READ_ALLOC : READ_REFUSE;
          end
        end

        READ_REFUSE: begin
          if (rd_refuse_ready) begin
            read_state <= READ_IDLE;
          end
        end

        READ_ALLOC: begin
          if (alloc) begin
            alloc_left     <= alloc_after;
            rd_alloc_beats <= (alloc_after > 9'd16) ? 4'd15 : 4'(alloc_after - 9'd1);
            if (alloc_after == 9'd0) begin
              rd_alloc_valid <= 1'b0;
              read_state     <= READ_FINISH;
            end
          end
          if (link_flush) begin
            rd_alloc_error <= 1'b1;
          end
        end

        READ_FINISH: begin
          if (tags_held == '0) begin
            read_state <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase

      if (tag_push) begin
        tag_write <= tag_write + 4'd1;
      end
      if (read_load) begin
        tag_read   <= tag_read + 4'd1;
        frame_left <= frame_left - {4'd0, piece_beats};
      end
      tags_held <= tags_held + 5'(tag_push) - 5'(read_load);

      // allocated pieces not yet sent are answered SLVERR by the read-reply unit
      if (link_flush) begin
        tag_read  <= '0;
        tag_write <= '0;
        tags_held <= '0;
      end
    end
  end

  assign ar_take = read_state == READ_IDLE && ar_valid;

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_id         <= ar_id;
      read_vc         <= ar_vc;
      read_size       <= ar_size;
      read_burst      <= ar_burst;
      read_lock       <= ar_lock;
      read_cache      <= ar_cache;
      read_prot       <= ar_prot;
      read_qos        <= ar_qos;
      piece_addr      <= ar_addr;
      piece_base      <= ar_aligned;
    end

    piece_step_base <= piece_base + (32'd16 << read_size);
    if (read_load) begin
      if (read_burst != BURST_FIXED) begin
        piece_addr <= piece_step_base;
      end
      piece_base <= piece_step_base;
    end

    if (tag_push) begin
      tag_fifo[tag_write] <= rd_alloc_tag;
    end
  end

  assign rd_alloc_id   = read_id;
  assign rd_alloc_last = alloc_left <= 9'd16;

  assign rd_refuse_valid = read_state == READ_REFUSE;
  assign rd_refuse_beats = alloc_left;

  // a frame is posted once its last entry is granted and its slot has emptied, since a frame
  // written behind the engine may wait there
  assign last_granted    = txb_gnt && stage_last;
  assign write_last_load = write_load && write_state == WRITE_STROBE && frame_end;
  assign write_fire      = (write_granted || last_granted) && !slot_busy[write_post_vc] && !link_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_unposted <= 1'b0;
      write_granted  <= 1'b0;
    end else if (link_flush) begin
      write_unposted <= 1'b0;
      write_granted  <= 1'b0;
    end else begin
      if (write_last_load) begin
        write_unposted <= 1'b1;
      end else if (write_fire) begin
        write_unposted <= 1'b0;
      end
      if (write_fire) begin
        write_granted <= 1'b0;
      end else if (last_granted) begin
        write_granted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      slot_safe[v] <= tx_slot_safe[6 * v +: 6];
    end
  end

  // stage register ahead of the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txb_req      <= 1'b0;
      post_valid   <= 1'b0;
      post_seen    <= 1'b0;
      post_settled <= 1'b0;
      own_busy     <= '0;
      slot_busy    <= '0;
    end else begin
      if (stage_free) begin
        txb_req <= write_load;
      end
      post_valid   <= write_fire;
      post_seen    <= post_valid;
      post_settled <= post_seen;
      slot_busy    <= tx_slot_busy;

      // own_busy covers a frame from its header until the registered copy of tx_slot_busy has risen
      if (post_settled) begin
        own_busy[post_settled_vc] <= 1'b0;
      end
      if (write_load && write_state == WRITE_HEADER) begin
        own_busy[write_vc] <= 1'b1;
      end

      if (link_flush) begin
        txb_req    <= 1'b0;
        post_valid <= 1'b0;
        own_busy   <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      txb_addr   <= write_entry_addr;
      txb_data   <= write_entry_data;
      txb_flag   <= write_entry_flag;
      stage_last <= write_state == WRITE_STROBE && frame_end;
    end
    if (write_last_load) begin
      write_post_vc    <= write_vc;
      write_post_words <= write_frame_words(frame_beats);
    end
    post_vc         <= write_post_vc;
    post_words      <= write_post_words;
    post_seen_vc    <= post_vc;
    post_settled_vc <= post_seen_vc;
  end

  // read request register, emptied by a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (link_flush) begin
      request_valid <= 1'b0;
    end else if (read_load) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  // the frame kind is constant, so only the fields above it are stored
  always_ff @(posedge clk) begin
    if (read_load) begin
      request_vc     <= read_vc;
      request_fields <= {piece_addr, read_header[31:2]};
    end
  end

  assign request_data = {request_fields, KIND_READ};

endmodule
