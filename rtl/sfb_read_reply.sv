module sfb_read_reply #(
  parameter int READ_TRACKERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [3:0]   s_axi_rid,
  output logic [63:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic [7:0]   role,
  input  logic         link_flush,
  input  logic         rx_frame_valid,
  input  logic [2:0]   rx_frame_vc,
  input  logic [6:0]   rx_frame_words,
  output logic         rxb_req,
  input  logic         rxb_gnt,
  output logic [7:0]   rxb_addr,
  input  logic [63:0]  rxb_rd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  rxb_rd_flag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   slot_free,
  output logic         rob_wr_en,
  output logic [7:0]   rob_wr_addr,
  output logic [63:0]  rob_wr_data,
  output logic         rob_rd_en,
  output logic [7:0]   rob_rd_addr,
  input  logic [63:0]  rob_rd_data,
  input  logic         rd_alloc_valid,
  output logic         rd_alloc_ready,
  input  logic [3:0]   rd_alloc_id,
  input  logic [3:0]   rd_alloc_beats,
  input  logic         rd_alloc_last,
  input  logic         rd_alloc_error,
  output logic [4:0]   rd_alloc_tag,
  input  logic         rd_refuse_valid,
  output logic         rd_refuse_ready,
  input  logic [8:0]   rd_refuse_beats,
  output logic         wresp_valid,
  output logic [4:0]   wresp_tag,
  output logic [1:0]   wresp_resp,
  output logic [sfb_pkg::EVENTS-1:0] events
);

  import sfb_pkg::*;

  localparam int INDEX_BITS = $clog2(READ_TRACKERS);
  localparam int COUNT_BITS = $clog2(READ_TRACKERS + 1);
  localparam int QUEUE_DEPTH = 4;
  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH + 2);
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // tracker table, one entry per read piece, tag = index
  logic                  tracker_valid    [READ_TRACKERS];
  logic                  tracker_arrived  [READ_TRACKERS];
  logic                  tracker_error    [READ_TRACKERS];
  logic                  tracker_reserved [READ_TRACKERS];
  logic                  tracker_last     [READ_TRACKERS];
  logic [3:0]            tracker_id       [READ_TRACKERS];
  logic [3:0]            tracker_beats    [READ_TRACKERS];
  logic [7:0]            tracker_base     [READ_TRACKERS];
  logic [31:0]           tracker_resp     [READ_TRACKERS];

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] trackers_used;
  logic [7:0]            rob_tail;
  logic [8:0]            rob_space;

  logic [4:0]            alloc_beats;
  logic                  alloc;

  // allocation
  assign alloc_beats    = {1'b0, rd_alloc_beats} + 5'd1;
  assign rd_alloc_ready = trackers_used != COUNT_BITS'(READ_TRACKERS) && (rd_alloc_error || rob_space >= {4'd0, alloc_beats});
  assign rd_alloc_tag   = 5'(tail);
  assign alloc          = rd_alloc_valid && rd_alloc_ready;

  // r issue from the oldest piece
  logic                  head_valid;
  logic                  head_arrived;
  logic                  head_error;
  logic                  head_reserved;
  logic                  head_last;
  logic [3:0]            head_id;
  logic [3:0]            head_beats;
  logic [7:0]            head_base;
  logic [31:0]           head_resp;
  logic [3:0]            beat;
  logic                  head_final;
  logic                  issue;
  logic                  release_tracker;
  logic                  room;
  logic                  mid_burst;

  // refused burst, answered with SLVERR between two bursts once the older trackers of its id are gone
  logic                  refuse_pending;
  logic                  refuse_started;
  logic [3:0]            refuse_id;
  logic [7:0]            refuse_left;
  logic [READ_TRACKERS-1:0] refuse_wait;
  logic                  refuse_claim;
  logic                  refuse_issue;
  logic                  refuse_take;

  logic [LEVEL_BITS-1:0] queue_level;
  logic                  stage1_valid;
  logic                  stage2_valid;
  logic                  stage3_valid;
  logic [3:0]            stage1_id;
  logic [3:0]            stage2_id;
  logic [3:0]            stage3_id;
  logic [1:0]            stage1_resp;
  logic [1:0]            stage2_resp;
  logic [1:0]            stage3_resp;
  logic                  stage1_last;
  logic                  stage2_last;
  logic                  stage3_last;
  logic                  stage1_zero;
  logic                  stage2_zero;
  logic                  stage3_zero;
  logic [63:0]           read_data;
  logic [3:0]            in_flight;

  assign head_valid    = tracker_valid[head];
  assign head_arrived  = tracker_arrived[head];
  assign head_error    = tracker_error[head];
  assign head_reserved = tracker_reserved[head];
  assign head_last     = tracker_last[head];
  assign head_id       = tracker_id[head];
  assign head_beats    = tracker_beats[head];
  assign head_base     = tracker_base[head];
  assign head_resp     = tracker_resp[head];
  assign head_final    = beat == head_beats;

  // the queue holds QUEUE_DEPTH + 1 beats, counted with the three read stages so that no beat is ever refused
  assign in_flight       = 4'(queue_level) + 4'(stage1_valid) + 4'(stage2_valid) + 4'(stage3_valid);
  assign room            = in_flight <= 4'(QUEUE_DEPTH);
  assign refuse_claim    = refuse_pending && (refuse_started || (refuse_wait == '0 && !mid_burst));
  assign refuse_issue    = refuse_claim && room;
  assign issue           = head_valid && head_arrived && room && !refuse_claim;
  assign release_tracker = issue && head_final;
  assign refuse_take     = rd_refuse_valid && !refuse_pending;
  assign rd_refuse_ready = !refuse_pending;

  // reply frame consumer
  typedef enum logic [2:0] {
    CONSUME_IDLE,
    CONSUME_HEADER,
    CONSUME_HEADER_WAIT,
    CONSUME_BEATS,
    CONSUME_BEATS_WAIT
  } consume_state_t;

  consume_state_t        consume_state;
  logic [7:0]            pending;
  logic [6:0]            pending_words [8];
  logic [2:0]            round_robin;
  logic [2:0]            pick_vc;
  logic                  pick_found;
  logic [2:0]            consume_vc;
  logic [6:0]            consume_words;
  logic [INDEX_BITS-1:0] consume_index;
  logic [7:0]            consume_base;
  logic [3:0]            consume_beats;
  logic [3:0]            data_count;
  logic [1:0]            grant_pipe;
  logic                  data_valid;

  logic [1:0]            header_kind;
  logic [4:0]            header_tag;
  logic [4:0]            header_beats;
  logic [1:0]            header_bresp;
  logic [INDEX_BITS-1:0] header_index;
  logic                  tag_in_range;
  logic                  reply_match;
  logic                  response_match;
  logic                  header_done;
  logic                  last_data;
  logic                  arrive;

  assign data_valid     = grant_pipe[1];
  assign header_kind    = rxb_rd_data[1:0];
  assign header_tag     = rxb_rd_data[6:2];
  assign header_beats   = rxb_rd_data[11:7];
  assign header_bresp   = rxb_rd_data[13:12];
  assign header_index   = header_tag[INDEX_BITS-1:0];
  assign tag_in_range   = 32'(header_tag) < READ_TRACKERS;

  assign reply_match    = header_kind == KIND_READ_REPLY
                       && tag_in_range
                       && tracker_valid[header_index]
                       && !tracker_arrived[header_index]
                       && !tracker_error[header_index]
                       && !header_beats[4]
                       && tracker_beats[header_index] == header_beats[3:0]
                       && consume_words == {header_beats, 1'b0} + 7'd4;
  assign response_match = header_kind == KIND_WRITE_RESP
                       && 32'(header_tag) < WRITE_TAGS
                       && consume_words == 7'd2;

  assign header_done    = consume_state == CONSUME_HEADER_WAIT && data_valid;
  assign last_data      = consume_state == CONSUME_BEATS_WAIT && data_valid && data_count == consume_beats;
  assign arrive         = last_data && !link_flush;

  // next pending vc, round robin
  always_comb begin
    pick_vc    = round_robin;
    pick_found = 1'b0;
    for (int step = 7; step >= 0; step--) begin
      if (pending[3'(round_robin + 3'(step))]) begin
        pick_vc    = 3'(round_robin + 3'(step));
        pick_found = 1'b1;
      end
    end
  end

  // tracker state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < READ_TRACKERS; index++) begin
        tracker_valid[index]    <= 1'b0;
        tracker_arrived[index]  <= 1'b0;
        tracker_error[index]    <= 1'b0;
        tracker_reserved[index] <= 1'b0;
        tracker_last[index]     <= 1'b0;
      end
      head          <= '0;
      tail          <= '0;
      trackers_used <= '0;
      rob_tail      <= '0;
      rob_space     <= 9'd256;
      beat          <= '0;
    end else begin
      if (arrive) begin
        tracker_arrived[consume_index] <= 1'b1;
      end

      if (link_flush) begin
        for (int index = 0; index < READ_TRACKERS; index++) begin
          if (tracker_valid[index] && !tracker_arrived[index]) begin
            tracker_arrived[index] <= 1'b1;
            tracker_error[index]   <= 1'b1;
          end
        end
      end

      if (alloc) begin
        tracker_valid[tail]    <= 1'b1;
        tracker_arrived[tail]  <= rd_alloc_error || link_flush;
        tracker_error[tail]    <= rd_alloc_error || link_flush;
        tracker_reserved[tail] <= !rd_alloc_error;
        tracker_last[tail]     <= rd_alloc_last;
        tail <= (tail == INDEX_BITS'(READ_TRACKERS - 1)) ? '0 : tail + 1'b1;
        if (!rd_alloc_error) begin
          rob_tail <= rob_tail + {3'd0, alloc_beats};
        end
      end

      if (issue) begin
        beat <= head_final ? 4'd0 : beat + 4'd1;
      end
      if (release_tracker) begin
        tracker_valid[head] <= 1'b0;
        head <= (head == INDEX_BITS'(READ_TRACKERS - 1)) ? '0 : head + 1'b1;
      end

      trackers_used <= trackers_used + COUNT_BITS'(alloc) - COUNT_BITS'(release_tracker);
      rob_space     <= rob_space
                     - ((alloc && !rd_alloc_error) ? {4'd0, alloc_beats} : 9'd0)
                     + ((issue && head_reserved) ? 9'd1 : 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_burst      <= 1'b0;
      refuse_pending <= 1'b0;
      refuse_started <= 1'b0;
      refuse_left    <= '0;
      refuse_wait    <= '0;
    end else begin
      if (issue) begin
        mid_burst <= !(head_last && head_final);
      end

      if (refuse_take) begin
        refuse_pending <= 1'b1;
        refuse_left    <= 8'(rd_refuse_beats - 9'd1);
        for (int index = 0; index < READ_TRACKERS; index++) begin
          refuse_wait[index] <= tracker_valid[index] && tracker_id[index] == rd_alloc_id
                             && !(release_tracker && head == INDEX_BITS'(index));
        end
      end else begin
        if (release_tracker) begin
          refuse_wait[head] <= 1'b0;
        end
        if (refuse_issue) begin
          refuse_started <= refuse_left != 8'd0;
          refuse_pending <= refuse_left != 8'd0;
          refuse_left    <= refuse_left - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refuse_take) begin
      refuse_id <= rd_alloc_id;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      tracker_id[tail]    <= rd_alloc_id;
      tracker_beats[tail] <= rd_alloc_beats;
      tracker_base[tail]  <= rob_tail;
    end
    if (header_done && reply_match) begin
      tracker_resp[header_index] <= rxb_rd_data[63:32];
    end
  end

  // r data stages, reorder buffer read to data register. The data register takes the memory
  // output in every cycle, because an enable would put a mux into the memory's read path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      rob_rd_en    <= 1'b0;
    end else begin
      stage1_valid <= issue || refuse_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      rob_rd_en    <= issue && !head_error;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rob_rd_addr <= head_base + {4'd0, beat};
      stage1_id   <= head_id;
      stage1_resp <= head_error ? RESP_SLVERR : head_resp[2 * beat +: 2];
      stage1_last <= head_last && head_final;
      stage1_zero <= head_error;
    end else if (refuse_issue) begin
      stage1_id   <= refuse_id;
      stage1_resp <= RESP_SLVERR;
      stage1_last <= refuse_left == 8'd0;
      stage1_zero <= 1'b1;
    end
    stage2_id   <= stage1_id;
    stage2_resp <= stage1_resp;
    stage2_last <= stage1_last;
    stage2_zero <= stage1_zero;
    stage3_id   <= stage2_id;
    stage3_resp <= stage2_resp;
    stage3_last <= stage2_last;
    stage3_zero <= stage2_zero;
    read_data <= rob_rd_data;
  end

  // r channel
  sfb_reply_queue #(
    .WIDTH (71),
    .DEPTH (QUEUE_DEPTH)
  ) u_r_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage3_valid),
    .in_data   ({stage3_id, stage3_resp, stage3_last, stage3_zero ? 64'd0 : read_data}),
    .level     (queue_level),
    .out_valid (s_axi_rvalid),
    .out_ready (s_axi_rready),
    .out_data  ({s_axi_rid, s_axi_rresp, s_axi_rlast, s_axi_rdata})
  );

  // reply frames: header, then the beats into the reorder buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_state <= CONSUME_IDLE;
      pending       <= '0;
      round_robin   <= '0;
      rxb_req       <= 1'b0;
      grant_pipe    <= '0;
      slot_free     <= '0;
      rob_wr_en     <= 1'b0;
      wresp_valid   <= 1'b0;
      events        <= '0;
      data_count    <= '0;
    end else begin
      slot_free   <= '0;
      wresp_valid <= 1'b0;
      rob_wr_en   <= 1'b0;
      events      <= '0;
      grant_pipe  <= {grant_pipe[0], rxb_gnt};

      if (rx_frame_valid && role[rx_frame_vc]) begin
        pending[rx_frame_vc] <= 1'b1;
      end

      unique case (consume_state)
        CONSUME_IDLE: begin
          if (pick_found) begin
            pending[pick_vc] <= 1'b0;
            round_robin      <= pick_vc + 3'd1;
            rxb_req          <= 1'b1;
            consume_state    <= CONSUME_HEADER;
          end
        end

        CONSUME_HEADER: begin
          if (rxb_gnt) begin
            rxb_req       <= 1'b0;
            consume_state <= CONSUME_HEADER_WAIT;
          end
        end

        CONSUME_HEADER_WAIT: begin
          if (data_valid) begin
            data_count <= '0;
            if (reply_match) begin
              rxb_req       <= 1'b1;
              consume_state <= CONSUME_BEATS;
            end else begin
              wresp_valid              <= response_match;
              events[EV_UNKNOWN_TAG]   <= !response_match;
              slot_free[consume_vc]    <= 1'b1;
              consume_state            <= CONSUME_IDLE;
            end
          end
        end

        CONSUME_BEATS: begin
          if (rxb_gnt && rxb_addr[4:0] == {1'b0, consume_beats} + 5'd1) begin
            rxb_req       <= 1'b0;
            consume_state <= CONSUME_BEATS_WAIT;
          end
        end

        CONSUME_BEATS_WAIT: begin
          if (last_data) begin
            slot_free[consume_vc] <= 1'b1;
            consume_state         <= CONSUME_IDLE;
          end
        end

        default: begin
          consume_state <= CONSUME_IDLE;
        end
      endcase

      if ((consume_state == CONSUME_BEATS || consume_state == CONSUME_BEATS_WAIT) && data_valid) begin
        rob_wr_en  <= 1'b1;
        data_count <= data_count + 4'd1;
      end

      // a restart empties the receive slots, so the frame in hand is abandoned without slot_free
      if (link_flush) begin
        consume_state <= CONSUME_IDLE;
        pending       <= '0;
        rxb_req       <= 1'b0;
        grant_pipe    <= '0;
        slot_free     <= '0;
        rob_wr_en     <= 1'b0;
        wresp_valid   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_frame_valid) begin
      pending_words[rx_frame_vc] <= rx_frame_words;
    end

    if (consume_state == CONSUME_IDLE && pick_found) begin
      consume_vc    <= pick_vc;
      consume_words <= pending_words[pick_vc];
      rxb_addr      <= {pick_vc, 5'd0};
    end

    if (header_done) begin
      consume_index <= header_index;
      consume_base  <= tracker_base[header_index];
      consume_beats <= header_beats[3:0];
      rxb_addr      <= {consume_vc, 5'd1};
      wresp_tag     <= header_tag;
      wresp_resp    <= header_bresp;
    end

    if (consume_state == CONSUME_BEATS && rxb_gnt) begin
      rxb_addr[4:0] <= rxb_addr[4:0] + 5'd1;
    end

    if (data_valid) begin
      rob_wr_addr <= consume_base + {4'd0, data_count};
      rob_wr_data <= rxb_rd_data;
    end
  end

endmodule
