module sfb_rx_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  lrx_data,
  input  logic [7:0]   lrx_flag,
  input  logic         lrx_valid,
  input  logic [7:0]   role,
  input  logic         link_run,
  input  logic         link_flush,
  output logic         rxb_wr_en,
  output logic [7:0]   rxb_wr_addr,
  output logic [63:0]  rxb_wr_data,
  output logic [15:0]  rxb_wr_flag,
  output logic         rx_frame_valid,
  output logic [2:0]   rx_frame_vc,
  output logic [6:0]   rx_frame_words,
  input  logic [7:0]   rx_slot_free,
  output logic [1:0]   rxc_valid,
  output logic [31:0]  rxc_word0,
  output logic [31:0]  rxc_word1,
  output logic         ack_pending,
  output logic [7:0]   ack_seq,
  input  logic         ack_taken,
  output logic         nack_pending,
  output logic [7:0]   nack_seq,
  input  logic         nack_taken,
  output logic [7:0]   fct_pending,
  output logic [31:0]  fct_count,
  input  logic         fct_taken,
  input  logic [2:0]   fct_taken_vc,
  output logic [sfb_pkg::EVENTS-1:0] events
);

  import sfb_pkg::*;

  // input register
  logic [63:0] in_data;
  logic [7:0]  in_flag;
  logic        in_valid;

  // decoded words
  logic [31:0] word [2];
  logic [1:0]  is_data;
  logic [1:0]  is_sdf;
  logic [1:0]  is_edf;
  logic [1:0]  is_other;
  logic [1:0]  is_good;
  logic [1:0]  is_bad;
  logic [31:0] decoded_word [2];
  logic [1:0]  decoded_data;
  logic        decoded_sdf;
  logic [1:0]  decoded_edf;
  logic [1:0]  decoded_other;
  logic        decoded_valid;
  logic        decoded_bad;

  // frame state
  logic        in_frame;
  logic        expected;
  logic        store;
  logic [2:0]  frame_vc;
  logic [6:0]  count;
  logic [31:0] pending_lo;
  logic [15:0] crc;
  logic [7:0]  expect_seq;
  logic [7:0]  expect_next;
  logic [7:0]  last_seq;
  logic        nack_outstanding;
  logic [7:0]  slot_full;
  logic [3:0]  drain_count [8];
  logic [7:0]  slot_drained;

  // frame step
  logic [15:0] crc_in;
  logic [15:0] crc_step64;
  logic [15:0] crc_step32;
  logic [7:0]  sdf_seq;
  logic [2:0]  sdf_vc;
  logic [7:0]  behind;
  logic        sdf_match;
  logic        sdf_duplicate;
  logic        start;
  logic        start_expected;
  logic        start_store;
  logic        pair;
  logic        end_even;
  logic        end_odd;
  logic        crc_good;
  logic        good_end;
  logic        framing_error;
  logic        write_entry;
  logic        nack_request;
  logic        outstanding_now;
  logic        queue_nack;
  logic        queue_ack;
  logic [7:0]  queue_ack_seq;
  logic        gap_event;
  logic        duplicate_event;
  logic        credit_event;
  logic        crc_event;
  logic        kind_event;
  logic        commit;
  logic        commit_q;
  logic [2:0]  commit_vc_q;
  logic [6:0]  commit_words_q;
  logic [6:0]  frame_words;

  // flow control refresh
  logic [5:0]  refresh_timer;
  logic [2:0]  refresh_last;
  logic [2:0]  refresh_vc;
  logic        refresh_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lrx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lrx_data;
    in_flag <= lrx_flag;
  end

  // word decode and control word checks
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [3:0] flags;
      logic       control;
      logic       crc_ok;
      word[w] = in_data[32 * w +: 32];
      flags = in_flag[4 * w +: 4];
      control = in_valid && flags == FLAGS_CONTROL;
      crc_ok = word[w][31:24] == crc8_control(word[w][23:0]);
      is_data[w] = in_valid && flags == FLAGS_DATA;
      is_sdf[w] = control && word[w][7:0] == CHAR_SDF && word[w][15:11] == 5'd0 && word[w][31:24] == 8'd0;
      is_edf[w] = control && word[w][7:0] == CHAR_EDF && word[w][15:8] == 8'd0;
      is_good[w] = control && crc_ok && word[w][23:17] == 7'd0 && (
                     ((word[w][7:0] == CHAR_ACK || word[w][7:0] == CHAR_NACK || word[w][7:0] == CHAR_INIT) && !word[w][16])
                   || (word[w][7:0] == CHAR_FCT && !word[w][11] && !word[w][16])
                   || word[w][7:0] == CHAR_READY);
      is_other[w] = control && !is_sdf[w] && !is_edf[w];
      is_bad[w] = is_other[w] && !is_good[w]
               && !(crc_ok && word[w][7:0] == CHAR_IDLE && word[w][23:8] == 16'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_data <= '0;
      decoded_sdf <= 1'b0;
      decoded_edf <= '0;
      decoded_other <= '0;
      decoded_bad <= 1'b0;
      rxc_valid <= '0;
    end else begin
      decoded_valid <= in_valid;
      decoded_data <= is_data;
      decoded_sdf <= is_sdf[0];
      decoded_edf <= is_edf;
      decoded_other <= is_other;
      decoded_bad <= |is_bad;
      rxc_valid <= is_good;
    end
  end

  always_ff @(posedge clk) begin
    decoded_word[0] <= word[0];
    decoded_word[1] <= word[1];
    rxc_word0 <= word[0];
    rxc_word1 <= word[1];
  end

  // crc-16 over the sdf cycle and each pair of payload words
  assign crc_in = decoded_sdf ? 16'hFFFF : crc;

  sfb_crc16_step #(
    .WIDTH (64)
  ) u_crc64 (
    .crc   (crc_in),
    .data  ({decoded_word[1], decoded_word[0]}),
    .next  (crc_step64)
  );

  sfb_crc16_step #(
    .WIDTH (32)
  ) u_crc32 (
    .crc   (crc),
    .data  (decoded_word[0]),
    .next  (crc_step32)
  );

  // framing and sequence rules
  always_comb begin
    sdf_seq = decoded_word[0][23:16];
    sdf_vc = decoded_word[0][10:8];
    behind = expect_seq - sdf_seq;
    sdf_match = sdf_seq == expect_seq;
    sdf_duplicate = behind != 8'd0 && behind <= 8'd128;
    start = 1'b0;
    start_expected = 1'b0;
    start_store = 1'b0;
    pair = 1'b0;
    end_even = 1'b0;
    end_odd = 1'b0;
    framing_error = 1'b0;
    nack_request = 1'b0;
    queue_ack = 1'b0;
    queue_ack_seq = expect_seq;
    gap_event = 1'b0;
    duplicate_event = 1'b0;
    credit_event = 1'b0;
    if (link_run && decoded_valid) begin
      if (decoded_sdf) begin
        start = decoded_data[1];
        framing_error = !decoded_data[1];
      end else if (!in_frame) begin
        framing_error = !(decoded_other[0] && decoded_other[1]);
      end else if (decoded_data[0] && decoded_data[1]) begin
        pair = count != 7'd63;
        framing_error = count == 7'd63;
      end else if (decoded_data[0] && decoded_edf[1]) begin
        end_even = 1'b1;
      end else if (decoded_edf[0] && decoded_other[1]) begin
        end_odd = count != 7'd1;
        framing_error = count == 7'd1;
      end else if (!(decoded_other[0] && decoded_other[1])) begin
        framing_error = 1'b1;
      end
    end
    if (start) begin
      if (sdf_match) begin
        start_expected = !slot_full[sdf_vc];
        start_store = !slot_full[sdf_vc] && decoded_word[1][1] == role[sdf_vc];
        credit_event = slot_full[sdf_vc];
        nack_request = slot_full[sdf_vc];
      end else if (sdf_duplicate) begin
        duplicate_event = 1'b1;
        queue_ack = 1'b1;
        queue_ack_seq = last_seq;
      end else begin
        gap_event = 1'b1;
        nack_request = 1'b1;
      end
    end
    crc_good = end_even ? crc_step32 == {decoded_word[1][31:24], decoded_word[1][23:16]}
                        : crc == {decoded_word[0][31:24], decoded_word[0][23:16]};
    good_end = (end_even || end_odd) && expected && crc_good;
    crc_event = (end_even || end_odd) && expected && !crc_good;
    kind_event = good_end && !store;
    commit = good_end && store;
    if (good_end) begin
      queue_ack = 1'b1;
      queue_ack_seq = expect_seq;
    end
    // an abandoned frame waits for the next sdf to show the gap
    if (crc_event) begin
      nack_request = 1'b1;
    end
    outstanding_now = nack_outstanding && !(start && sdf_match);
    queue_nack = nack_request && !outstanding_now;
    write_entry = store && (pair || end_even || end_odd);
    frame_words = end_even ? count + 7'd1 : count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      expected <= 1'b0;
      store <= 1'b0;
      frame_vc <= '0;
      count <= '0;
      expect_seq <= 8'd0;
      expect_next <= 8'd1;
      last_seq <= 8'hFF;
      nack_outstanding <= 1'b0;
    end else if (link_flush) begin
      in_frame <= 1'b0;
      expected <= 1'b0;
      store <= 1'b0;
      count <= '0;
      expect_seq <= 8'd0;
      expect_next <= 8'd1;
      last_seq <= 8'hFF;
      nack_outstanding <= 1'b0;
    end else begin
      if (start) begin
        in_frame <= 1'b1;
        expected <= start_expected;
        store <= start_store;
        frame_vc <= sdf_vc;
        count <= 7'd1;
      end else if (pair) begin
        count <= count + 7'd2;
      end else if (framing_error || end_even || end_odd || !link_run) begin
        in_frame <= 1'b0;
        expected <= 1'b0;
        store <= 1'b0;
      end
      if (good_end) begin
        expect_seq <= expect_next;
        expect_next <= expect_next + 8'd1;
        last_seq <= expect_seq;
      end
      nack_outstanding <= outstanding_now || queue_nack;
    end
  end

  always_ff @(posedge clk) begin
    if (start || pair) begin
      pending_lo <= decoded_word[1];
      crc <= crc_step64;
    end
  end

  // receive buffer writes, one entry as its high word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxb_wr_en <= 1'b0;
    end else begin
      rxb_wr_en <= write_entry && !link_flush;
    end
  end

  always_ff @(posedge clk) begin
    rxb_wr_addr <= {frame_vc, count[5:1]};
    rxb_wr_data <= {end_odd ? 32'd0 : decoded_word[0], pending_lo};
    rxb_wr_flag <= {6'd0, end_odd, end_even || end_odd, 8'h00};
  end

  // commit one cycle after the last write, so the entry is in the memory before any read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      rx_frame_valid <= 1'b0;
    end else if (link_flush) begin
      commit_q <= 1'b0;
      rx_frame_valid <= 1'b0;
    end else begin
      commit_q <= commit;
      rx_frame_valid <= commit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      commit_vc_q <= frame_vc;
      commit_words_q <= frame_words;
    end
    rx_frame_vc <= commit_vc_q;
    rx_frame_words <= commit_words_q;
  end

  // ack and nack to send
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_pending <= 1'b0;
      ack_seq <= '0;
      nack_pending <= 1'b0;
      nack_seq <= '0;
    end else if (link_flush) begin
      ack_pending <= 1'b0;
      nack_pending <= 1'b0;
    end else begin
      if (queue_ack) begin
        ack_pending <= 1'b1;
        ack_seq <= queue_ack_seq;
      end else if (ack_taken) begin
        ack_pending <= 1'b0;
      end
      // a nack not yet sent is dropped once its frame commits, to avoid a needless replay
      if (queue_nack) begin
        nack_pending <= 1'b1;
        nack_seq <= expect_seq;
      end else if (nack_taken || good_end) begin
        nack_pending <= 1'b0;
      end
    end
  end

  // slot state, drain counts and fct requests
  // a frame of the wrong kind is not written and returns its credit at once
  always_comb begin
    slot_drained = rx_slot_free;
    if (kind_event) begin
      slot_drained[frame_vc] = 1'b1;
    end
  end

  always_comb begin
    refresh_found = 1'b0;
    refresh_vc = 3'd0;
    for (int step = 8; step >= 1; step--) begin
      logic [2:0] v;
      v = refresh_last + 3'(step);
      if (!slot_full[v]) begin
        refresh_found = 1'b1;
        refresh_vc = v;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      fct_pending <= '0;
      refresh_timer <= '0;
      refresh_last <= 3'd7;
      for (int v = 0; v < 8; v++) begin
        drain_count[v] <= '0;
      end
    end else if (link_flush) begin
      slot_full <= '0;
      fct_pending <= '0;
      refresh_timer <= '0;
      refresh_last <= 3'd7;
      for (int v = 0; v < 8; v++) begin
        drain_count[v] <= '0;
      end
    end else begin
      if (link_run) begin
        refresh_timer <= refresh_timer + 6'd1;
      end
      if (link_run && refresh_timer == 6'd63 && refresh_found) begin
        refresh_last <= refresh_vc;
      end
      for (int v = 0; v < 8; v++) begin
        if (commit && frame_vc == 3'(v)) begin
          slot_full[v] <= 1'b1;
        end else if (rx_slot_free[v]) begin
          slot_full[v] <= 1'b0;
        end
        if (slot_drained[v]) begin
          drain_count[v] <= drain_count[v] + 4'd1;
        end
        if (slot_drained[v] || (link_run && refresh_timer == 6'd63 && refresh_found && refresh_vc == 3'(v))) begin
          fct_pending[v] <= 1'b1;
        end else if (fct_taken && fct_taken_vc == 3'(v)) begin
          fct_pending[v] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      fct_count[4 * v +: 4] = drain_count[v];
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EV_RX_CRC] <= crc_event;
      events[EV_RX_SEQ_GAP] <= gap_event;
      events[EV_RX_DUPLICATE] <= duplicate_event;
      events[EV_RX_CTRL_CRC] <= decoded_bad;
      events[EV_RX_FRAMING] <= framing_error;
      events[EV_RX_KIND] <= kind_event;
      events[EV_RX_CREDIT] <= credit_event;
    end
  end

endmodule
