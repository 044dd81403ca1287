module bufmgr
  import bombarral_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   ready,

  // ingress: each valid loads its port's word buffer and marks at the same edge
  input  logic [PORTS-1:0]       igr_valid,
  input  logic [PORTS-1:0]       igr_sof,
  input  logic [PORTS-1:0]       igr_eof,
  input  logic [PORTS-1:0][2:0]  igr_bytes,
  input  logic [PORTS-1:0]       igr_error,

  // classification, looked up once the frame of the port is set up
  output logic [PORTS-1:0]       class_enable,
  input  logic                   class_valid,
  input  logic [2:0]             class_port,
  input  logic                   class_listed,
  input  logic                   class_hit,
  input  logic [9:0]             class_fields,
  input  logic [PORTS-1:0][7:0]  bulk_mask,
  input  logic [7:0]             reserve,

  // ingress results and counters
  output logic [PORTS-1:0]       drop_event,
  output logic [PORTS-1:0]       stamp_event,
  output logic [PORTS-1:0][7:0]  first_cell,
  output logic [PORTS-1:0]       priority_lost_event,
  output logic [2:0]             dropped_copies_event,
  output logic [8:0]             free_cells,

  // bank writes, one a cycle
  output logic                   write_valid,
  output logic [2:0]             write_port,
  output logic [7:0]             write_cell,
  output logic [2:0]             write_word,

  // egress reads
  input  logic [PORTS-1:0]       egr_req,
  output logic [PORTS-1:0]       read_request,
  output logic [PORTS-1:0][7:0]  read_cell,
  output logic [PORTS-1:0][2:0]  read_word,
  input  logic [PORTS-1:0]       read_grant,

  // egress frame marks, aligned with the bank read register
  output logic [PORTS-1:0]       mark_sof,
  output logic [PORTS-1:0]       mark_eof,
  output logic [PORTS-1:0][2:0]  mark_bytes,
  output logic [PORTS-1:0]       mark_error,
  output logic [PORTS-1:0]       mark_stamp,
  output logic [PORTS-1:0][7:0]  mark_tag,
  output logic [PORTS-1:0]       mark_waited,

  // link RAM test access
  input  logic                   bist_enable,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [7:0]             bist_address,
  input  logic [15:0]            bist_write_data,
  output logic [15:0]            link_read_data
);

  // link entry: [7:0] next cell, or {2'b00, last word, bytes of the last word} with the end flag
  // [8] end, [11:9] readers still to pass the cell, [12] error, [13] stamp
  localparam int LINK_END = 8;
  localparam int LINK_ERROR = 12;
  localparam int LINK_STAMP = 13;

  // a descriptor is the frame's first cell
  localparam int DESCRIPTOR = 8;

  // link pipeline requests
  localparam logic [2:0] OP_PEEK = 3'd0;
  localparam logic [2:0] OP_PASS = 3'd1;
  localparam logic [2:0] OP_WALK = 3'd2;
  localparam logic [2:0] OP_FREE = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;

  // free list
  logic                         allocate;
  logic                         release_valid;
  logic [7:0]                   release_cell;
  logic                         candidate_valid;
  logic [7:0]                   candidate;
  logic                         bulk_allowed;

  // ingress writers
  logic [PORTS-1:0]             word_pending;
  logic [PORTS-1:0]             in_frame;
  logic [PORTS-1:0]             storing;
  logic [PORTS-1:0]             has_cell;
  logic [PORTS-1:0][7:0]        current_cell;
  logic [PORTS-1:0][3:0]        word_count;
  logic [PORTS-1:0]             first_complete;
  logic [PORTS-1:0]             first_closed;
  logic [PORTS-1:0]             ended;
  logic [PORTS-1:0]             bad;
  logic [PORTS-1:0]             no_cell;
  logic [PORTS-1:0]             start_low;
  logic [PORTS-1:0]             stopped;
  logic [PORTS-1:0]             truncated;
  logic [PORTS-1:0]             classified;
  logic [PORTS-1:0]             priority_class;
  logic [PORTS-1:0][7:0]        accepted;
  logic [PORTS-1:0][2:0]        copies;
  logic [PORTS-1:0]             stamped;
  logic [PORTS-1:0]             copy_lost;
  logic [PORTS-1:0]             enqueued;
  logic [PORTS-1:0]             event_pending;
  logic [PORTS-1:0]             event_enqueue;
  logic [PORTS-1:0]             event_finish;

  logic [PORTS-1:0]             link_pending;
  logic [PORTS-1:0]             link_end;
  logic [PORTS-1:0][7:0]        link_cell;
  logic [PORTS-1:0][2:0]        link_last;
  logic [PORTS-1:0][2:0]        link_bytes;
  logic [PORTS-1:0]             link_error;
  logic [PORTS-1:0][15:0]       link_entry;

  logic [PORTS-1:0]             publish_valid;
  logic [PORTS-1:0][7:0]        publish_cell;
  logic [PORTS-1:0][3:0]        publish_count;
  logic [PORTS-1:0]             publish_stamp;

  logic [PORTS-1:0]             start_word;
  logic [PORTS-1:0]             link_word;
  logic [PORTS-1:0]             late_class;
  logic [PORTS-1:0]             write_wanted;
  logic [PORTS-1:0]             word_dropped;
  logic [PORTS-1:0]             write_pointer;
  logic [PORTS-1:0]             write_pick;
  logic                         write_any;
  logic                         pick_sof;
  logic                         pick_eof;
  logic [7:0]                   pick_cell;
  logic [3:0]                   pick_count;
  logic                         pick_priority;
  logic                         pick_classified;
  logic                         step_allowed;

  // classification
  logic [7:0]                   target;
  logic                         target_priority;
  logic                         target_stamp;
  logic                         reserving;
  logic [PORTS-1:0]             queue_space;
  logic [PORTS-1:0]             accepted_now;
  logic [PORTS-1:0]             removed_now;
  logic [2:0]                   accepted_count;
  logic [2:0]                   removed_count;

  // frame ends and queue events
  logic [PORTS-1:0]             deliver;
  logic [PORTS-1:0]             cut_through;
  logic [PORTS-1:0]             finish_ready;
  logic [PORTS-1:0]             walker_start;
  logic [PORTS-1:0]             drop_request;
  logic [PORTS-1:0]             drop_pending;
  logic [PORTS-1:0][7:0]        drop_first;
  logic [PORTS-1:0][7:0]        drop_last;
  logic [PORTS-1:0]             event_grant;
  logic                         event_any;
  logic [2:0]                   event_port;
  logic [PORTS-1:0][1:0][DESCRIPTOR-1:0] queue_head;
  logic [PORTS-1:0][1:0]        queue_filled;
  logic [PORTS-1:0][1:0]        queue_space_class;
  logic [PORTS-1:0][1:0]        queue_reserve;
  logic [PORTS-1:0][1:0]        queue_unreserve;
  logic [PORTS-1:0][1:0]        queue_push;
  logic [PORTS-1:0][1:0]        queue_pop;
  logic [DESCRIPTOR-1:0]        event_descriptor;

  // drop walkers
  logic [PORTS-1:0]             walker_busy;
  logic [PORTS-1:0]             walker_waiting;
  logic [PORTS-1:0][7:0]        walker_cell;
  logic [PORTS-1:0][7:0]        walker_last;

  // egress readers
  logic [PORTS-1:0][1:0]        requests;
  logic [PORTS-1:0]             active;
  logic [PORTS-1:0][7:0]        reader_cell;
  logic [PORTS-1:0][3:0]        reader_word;
  logic [PORTS-1:0]             sof_next;
  logic [PORTS-1:0]             frame_stamp;
  logic [PORTS-1:0]             info_valid;
  logic [PORTS-1:0]             info_end;
  logic [PORTS-1:0][2:0]        info_last;
  logic [PORTS-1:0][2:0]        info_bytes;
  logic [PORTS-1:0]             info_error;
  logic [PORTS-1:0]             info_stamp;
  logic [PORTS-1:0]             peek_busy;
  logic [PORTS-1:0]             finishing;
  logic [PORTS-1:0]             pass_sent;
  logic [PORTS-1:0]             read_recent;
  logic [PORTS-1:0]             closed;
  logic [PORTS-1:0]             pass_wanted;
  logic [PORTS-1:0]             peek_wanted;
  logic [PORTS-1:0]             pass_answer;
  logic [PORTS-1:0]             peek_answer;

  logic [PORTS-1:0]             wants;
  logic [PORTS-1:0]             resolved;
  logic [PORTS-1:0]             open_writer;
  logic [PORTS-1:0][2:0]        writer;
  logic [PORTS-1:0]             open_cell;
  logic [PORTS-1:0][3:0]        open_count;
  logic [PORTS-1:0]             open_stamp;
  logic [PORTS-1:0]             resolve_wanted;
  logic [PORTS-1:0]             resolve_pointer;
  logic [PORTS-1:0]             resolve_pick;
  logic                         resolve_any;
  logic [7:0]                   resolve_cell;
  logic [PORTS-1:0]             resolve_match;
  logic                         resolve_open;
  logic [2:0]                   resolve_writer;
  logic [PORTS-1:0]             cell_change;
  logic [PORTS-1:0]             last_word;
  logic [PORTS-1:0]             readable;
  logic [PORTS-1:0]             take_priority;
  logic [PORTS-1:0]             take_bulk;
  logic [PORTS-1:0][DESCRIPTOR-1:0] taken_descriptor;

  logic [PORTS-1:0]             mark2_sof;
  logic [PORTS-1:0]             mark2_eof;
  logic [PORTS-1:0]             mark2_waited;
  logic [PORTS-1:0]             mark3_sof;
  logic [PORTS-1:0]             mark3_eof;
  logic [PORTS-1:0]             mark3_waited;
  logic [PORTS-1:0]             mark4_sof;
  logic [PORTS-1:0]             mark4_eof;
  logic [PORTS-1:0]             mark4_waited;

  // link pipeline
  logic [PORTS-1:0]             reader_op;
  logic [PORTS-1:0]             walker_op;
  logic [PORTS-1:0]             reader_pointer;
  logic [PORTS-1:0]             walker_pointer;
  logic [PORTS-1:0]             reader_pick;
  logic [PORTS-1:0]             walker_pick;
  logic                         reader_any;
  logic                         walker_any;
  logic                         walker_turn;
  logic                         use_reader;
  logic                         use_walker;
  logic [PORTS-1:0]             link_ready;
  logic [PORTS-1:0]             link_pointer;
  logic [PORTS-1:0]             link_pick;
  logic                         link_any;
  logic [PORTS-1:0]             link_grant;

  logic                         issue_valid;
  logic [2:0]                   issue_op;
  logic [2:0]                   issue_id;
  logic [7:0]                   issue_cell;
  logic [15:0]                  issue_entry;
  logic                         macro_valid;
  logic [2:0]                   macro_op;
  logic [2:0]                   macro_id;
  logic [7:0]                   macro_cell;
  logic [15:0]                  macro_entry;
  logic                         data_valid;
  logic [2:0]                   data_op;
  logic [2:0]                   data_id;
  logic [7:0]                   data_cell;
  logic [15:0]                  data_entry;
  logic                         pass_last;
  logic                         modify_write;
  logic [15:0]                  modify_entry;
  logic                         last_valid;
  logic [7:0]                   last_cell;
  logic [15:0]                  last_entry;
  logic [15:0]                  link_data;
  logic [15:0]                  macro_data;

  // free list
  free_list u_free_list (
    .clk             (clk),
    .rst_n           (rst_n),
    .allocate        (allocate),
    .release_valid   (release_valid),
    .release_cell    (release_cell),
    .candidate_valid (candidate_valid),
    .candidate       (candidate),
    .free_count      (free_cells)
  );

  // more free cells than the reserve must remain for a bulk cell, so that the reserve stays free afterwards
  assign bulk_allowed = (free_cells > {1'b0, reserve});

  // published write position of each ingress port
  // the final word of a frame is published only with its link entry, so that a reader sees its marks
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      publish_valid[p] = link_pending[p] || storing[p];
      publish_cell[p] = link_pending[p] ? link_cell[p] : current_cell[p];
      publish_count[p] = (link_pending[p] && !link_end[p]) ? 4'd8
        : link_pending[p] ? {1'b0, link_last[p]} : word_count[p];
      publish_stamp[p] = stamped[p];
    end
  end

  // what the buffered word of each port needs
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      start_word[p] = word_pending[p] && igr_sof[p];
      link_word[p] = igr_eof[p] || (word_count[p] == 4'd7);
      late_class[p] = storing[p] && !igr_sof[p] && !igr_eof[p] && (word_count[p] == 4'd7)
        && link_pending[p] && !classified[p];
      write_wanted[p] = 1'b0;
      word_dropped[p] = 1'b0;
      if (word_pending[p]) begin
        if (igr_sof[p]) begin
          // a new frame waits for the end of the previous one and for a free link slot
          if (!in_frame[p] && !(igr_eof[p] && link_pending[p])) begin
            write_wanted[p] = ready;
            word_dropped[p] = !ready;
          end
        end else if (late_class[p]) begin
          // the previous cell's link entry still waits for the classification, so the frame is given up
          word_dropped[p] = 1'b1;
        end else if (storing[p]) begin
          write_wanted[p] = !(link_word[p] && link_pending[p]);
        end else begin
          word_dropped[p] = 1'b1;
        end
      end
    end
  end

  // bank write arbitration, one word a cycle for all ports
  // a buffered word is written within eight cycles, before the next word of its port replaces it
  round_robin #(.WIDTH(PORTS)) u_write_arbiter (
    .requests (write_wanted),
    .pointer  (write_pointer),
    .grant    (write_pick),
    .any      (write_any)
  );

  always_comb begin
    write_port = '0;
    pick_sof = 1'b0;
    pick_eof = 1'b0;
    pick_cell = '0;
    pick_count = '0;
    pick_priority = 1'b0;
    pick_classified = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (write_pick[p]) begin
        write_port = write_port | p[2:0];
        pick_sof = pick_sof | igr_sof[p];
        pick_eof = pick_eof | igr_eof[p];
        pick_cell = pick_cell | current_cell[p];
        pick_count = pick_count | word_count[p];
        pick_priority = pick_priority | priority_class[p];
        pick_classified = pick_classified | classified[p];
      end
    end
  end

  // a bulk frame, or one not yet classified, takes a further cell only above the reserve
  assign step_allowed = candidate_valid && ((pick_classified && pick_priority) || bulk_allowed);

  assign write_valid = write_any && (!pick_sof || candidate_valid);
  assign write_cell = pick_sof ? candidate : pick_cell;
  assign write_word = pick_sof ? 3'd0 : pick_count[2:0];
  assign allocate = write_any && candidate_valid && (pick_sof || (!pick_eof && (pick_count == 4'd7) && step_allowed));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= {{(PORTS-1){1'b0}}, 1'b1};
    end else if (write_any) begin
      write_pointer <= {write_pick[PORTS-2:0], write_pick[PORTS-1]};
    end
  end

  // the filter looks a frame up only after its first word has been placed
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      class_enable[p] = in_frame[p] && !start_word[p] && !classified[p];
    end
  end

  // listed frames go to their entry's mask, other traffic to the bulk mask of the port
  always_comb begin
    if (class_listed) begin
      target = class_hit ? class_fields[7:0] : 8'd0;
      target_priority = class_hit && class_fields[9];
      target_stamp = class_hit && class_fields[8];
    end else begin
      target = bulk_mask[class_port];
      target_priority = 1'b0;
      target_stamp = 1'b0;
    end
    target[class_port] = 1'b0;

    reserving = class_valid && has_cell[class_port] && !stopped[class_port]
      && (target_priority || !start_low[class_port]);

    for (int e = 0; e < PORTS; e++) begin
      queue_space[e] = queue_space_class[e][target_priority];
    end
    accepted_now = reserving ? (target & queue_space) : '0;
    removed_now = reserving ? (target & ~queue_space) : '0;

    accepted_count = '0;
    removed_count = '0;
    for (int e = 0; e < PORTS; e++) begin
      accepted_count = accepted_count + {2'b00, accepted_now[e]};
      removed_count = removed_count + {2'b00, removed_now[e]};
    end
  end

  assign dropped_copies_event = removed_count;

  // deliver or drop at the frame end
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      // a priority frame that ends bad is still sent, with its error flag, while a bad bulk frame is dropped
      if (priority_class[p]) begin
        deliver[p] = has_cell[p] && !stopped[p] && (copies[p] != 3'd0);
      end else begin
        deliver[p] = has_cell[p] && !stopped[p] && !start_low[p] && (copies[p] != 3'd0) && !bad[p];
      end
      cut_through[p] = in_frame[p] && classified[p] && priority_class[p] && has_cell[p] && !stopped[p]
        && (copies[p] != 3'd0) && !enqueued[p] && first_closed[p] && !ended[p] && !event_pending[p];

      // a dropped frame waits in its port's drop slot while the walker releases an earlier one
      finish_ready[p] = in_frame[p] && classified[p] && ended[p] && !start_word[p] && !event_pending[p]
        && !link_pending[p] && !(!deliver[p] && has_cell[p] && drop_pending[p]);
      drop_request[p] = finish_ready[p] && !deliver[p] && has_cell[p];
      walker_start[p] = !walker_busy[p] && drop_pending[p];
      drop_event[p] = finish_ready[p] && !deliver[p] && !bad[p];
      priority_lost_event[p] = finish_ready[p] && priority_class[p] && (no_cell[p] || stopped[p] || truncated[p] || copy_lost[p]);
      stamp_event[p] = class_valid && (class_port == p[2:0]) && target_stamp && has_cell[p];
    end
  end

  // queue events, the lower port first
  round_robin #(.WIDTH(PORTS)) u_event_arbiter (
    .requests (event_pending),
    .pointer  ({{(PORTS-1){1'b0}}, 1'b1}),
    .grant    (event_grant),
    .any      (event_any)
  );

  always_comb begin
    event_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (event_grant[p]) begin
        event_port = event_port | p[2:0];
      end
    end
    event_descriptor = first_cell[event_port];
  end

  // ingress writer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= '0;
      in_frame <= '0;
      storing <= '0;
      has_cell <= '0;
      first_cell <= '0;
      current_cell <= '0;
      word_count <= '0;
      first_complete <= '0;
      first_closed <= '0;
      drop_pending <= '0;
      drop_first <= '0;
      drop_last <= '0;
      ended <= '0;
      bad <= '0;
      no_cell <= '0;
      start_low <= '0;
      stopped <= '0;
      truncated <= '0;
      classified <= '0;
      priority_class <= '0;
      accepted <= '0;
      copies <= '0;
      stamped <= '0;
      copy_lost <= '0;
      enqueued <= '0;
      event_pending <= '0;
      event_enqueue <= '0;
      event_finish <= '0;
      link_pending <= '0;
      link_end <= '0;
      link_cell <= '0;
      link_last <= '0;
      link_bytes <= '0;
      link_error <= '0;
    end else begin

      for (int p = 0; p < PORTS; p++) begin
        // pending from the edge that loads the word buffer
        if (igr_valid[p]) begin
          word_pending[p] <= 1'b1;
        end else if (write_pick[p] || word_dropped[p]) begin
          word_pending[p] <= 1'b0;
        end

        // frame start, with the first cell allocated by its bank write, or without one before the table clear ends
        if ((write_pick[p] || word_dropped[p]) && igr_sof[p]) begin
          in_frame[p] <= 1'b1;
          has_cell[p] <= write_pick[p] && candidate_valid;
          storing[p] <= write_pick[p] && candidate_valid && !igr_eof[p];
          no_cell[p] <= write_pick[p] && !candidate_valid;
          first_cell[p] <= candidate;
          current_cell[p] <= candidate;
          word_count[p] <= 4'd1;
          first_complete[p] <= 1'b0;
          first_closed[p] <= 1'b0;
          start_low[p] <= !bulk_allowed;
          stopped[p] <= 1'b0;
          truncated[p] <= 1'b0;
          classified[p] <= 1'b0;
          priority_class[p] <= 1'b0;
          accepted[p] <= '0;
          copies[p] <= '0;
          stamped[p] <= 1'b0;
          copy_lost[p] <= 1'b0;
          enqueued[p] <= 1'b0;
          ended[p] <= igr_eof[p];
          bad[p] <= igr_eof[p] && igr_error[p];
          if (write_pick[p] && candidate_valid && igr_eof[p]) begin
            link_pending[p] <= 1'b1;
            link_end[p] <= 1'b1;
            link_cell[p] <= candidate;
            link_last[p] <= 3'd0;
            link_bytes[p] <= igr_bytes[p];
            link_error[p] <= igr_error[p];
          end
        end else if (word_dropped[p]) begin
          if (late_class[p]) begin
            storing[p] <= 1'b0;
            stopped[p] <= 1'b1;
          end
          if (igr_eof[p]) begin
            ended[p] <= 1'b1;
            bad[p] <= igr_error[p];
          end
        end else if (write_pick[p]) begin
          if (igr_eof[p]) begin
            storing[p] <= 1'b0;
            ended[p] <= 1'b1;
            bad[p] <= igr_error[p];
            link_pending[p] <= 1'b1;
            link_end[p] <= 1'b1;
            link_cell[p] <= current_cell[p];
            link_last[p] <= word_count[p][2:0];
            link_bytes[p] <= igr_bytes[p];
            link_error[p] <= igr_error[p];
            if (word_count[p] == 4'd7) begin
              first_complete[p] <= 1'b1;
            end
          end else if (word_count[p] == 4'd7) begin
            first_complete[p] <= 1'b1;
            if (step_allowed) begin
              link_pending[p] <= 1'b1;
              link_end[p] <= 1'b0;
              link_cell[p] <= current_cell[p];
              current_cell[p] <= candidate;
              word_count[p] <= 4'd0;
            end else if (classified[p] && priority_class[p]) begin
              // a priority frame without a further cell ends here and is sent with an inverted FCS
              storing[p] <= 1'b0;
              truncated[p] <= 1'b1;
              link_pending[p] <= 1'b1;
              link_end[p] <= 1'b1;
              link_cell[p] <= current_cell[p];
              link_last[p] <= 3'd7;
              link_bytes[p] <= 3'd0;
              link_error[p] <= 1'b1;
              word_count[p] <= 4'd8;
            end else begin
              storing[p] <= 1'b0;
              stopped[p] <= 1'b1;
              word_count[p] <= 4'd8;
            end
          end else begin
            word_count[p] <= word_count[p] + 1'b1;
          end
        end

        // a granted link write closes the cell and moves the position on
        if (link_grant[p]) begin
          link_pending[p] <= 1'b0;
          if (first_complete[p]) begin
            first_closed[p] <= 1'b1;
          end
        end

        // drop slot
        if (drop_request[p]) begin
          drop_pending[p] <= 1'b1;
          drop_first[p] <= first_cell[p];
          drop_last[p] <= current_cell[p];
        end else if (walker_start[p]) begin
          drop_pending[p] <= 1'b0;
        end

        // classification result
        if (class_valid && (class_port == p[2:0])) begin
          classified[p] <= 1'b1;
          priority_class[p] <= target_priority;
          accepted[p] <= accepted_now;
          copies[p] <= accepted_count;
          stamped[p] <= target_stamp && has_cell[p];
          copy_lost[p] <= target_priority && (removed_now != '0);
          // a frame that no queue takes stores no further word
          if (accepted_now == '0) begin
            storing[p] <= 1'b0;
          end
        end

        // a priority frame is queued once its first cell is complete
        if (cut_through[p]) begin
          event_pending[p] <= 1'b1;
          event_enqueue[p] <= 1'b1;
          event_finish[p] <= 1'b0;
        end

        // frame end
        if (finish_ready[p]) begin
          if (deliver[p] && !enqueued[p]) begin
            event_pending[p] <= 1'b1;
            event_enqueue[p] <= 1'b1;
            event_finish[p] <= 1'b1;
          end else if (!deliver[p] && (copies[p] != 3'd0)) begin
            event_pending[p] <= 1'b1;
            event_enqueue[p] <= 1'b0;
            event_finish[p] <= 1'b1;
          end else begin
            in_frame[p] <= 1'b0;
          end
        end

        // queue event performed
        if (event_grant[p]) begin
          event_pending[p] <= 1'b0;
          if (event_enqueue[p]) begin
            enqueued[p] <= 1'b1;
          end
          if (event_finish[p]) begin
            in_frame[p] <= 1'b0;
          end
        end
      end
    end
  end

  // descriptor queues, one priority (1) and one bulk (0) per egress port
  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      for (int c = 0; c < 2; c++) begin
        queue_reserve[e][c] = accepted_now[e] && (target_priority == c[0]);
        queue_unreserve[e][c] = event_any && !event_enqueue[event_port] && accepted[event_port][e]
          && (priority_class[event_port] == c[0]);
        queue_push[e][c] = event_any && event_enqueue[event_port] && accepted[event_port][e]
          && (priority_class[event_port] == c[0]);
      end
      queue_pop[e][1] = take_priority[e];
      queue_pop[e][0] = take_bulk[e];
    end
  end

  for (genvar e = 0; e < PORTS; e++) begin : g_queue
    descriptor_queue #(.DEPTH(BULK_QUEUE_DEPTH), .WIDTH(DESCRIPTOR)) u_bulk (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .reserve     (queue_reserve[e][0]),
      .unreserve   (queue_unreserve[e][0]),
      .push        (queue_push[e][0]),
      .push_data   (event_descriptor),
      .pop         (queue_pop[e][0]),
      .space       (queue_space_class[e][0]),
      .filled      (queue_filled[e][0]),
      .head        (queue_head[e][0])
    );

    descriptor_queue #(.DEPTH(PRIORITY_QUEUE_DEPTH), .WIDTH(DESCRIPTOR)) u_priority (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .reserve     (queue_reserve[e][1]),
      .unreserve   (queue_unreserve[e][1]),
      .push        (queue_push[e][1]),
      .push_data   (event_descriptor),
      .pop         (queue_pop[e][1]),
      .space       (queue_space_class[e][1]),
      .filled      (queue_filled[e][1]),
      .head        (queue_head[e][1])
    );
  end

  // drop walkers release a dropped frame's cells one by one along their link entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker_busy <= '0;
      walker_waiting <= '0;
      walker_cell <= '0;
      walker_last <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (walker_start[p]) begin
          walker_busy[p] <= 1'b1;
          walker_waiting[p] <= 1'b0;
          walker_cell[p] <= drop_first[p];
          walker_last[p] <= drop_last[p];
        end else if (use_walker && walker_pick[p]) begin
          if (walker_cell[p] == walker_last[p]) begin
            walker_busy[p] <= 1'b0;
          end else begin
            walker_waiting[p] <= 1'b1;
          end
        end else if (data_valid && (data_op == OP_WALK) && (data_id == p[2:0])) begin
          walker_waiting[p] <= 1'b0;
          walker_cell[p] <= link_data[7:0];
        end
      end
    end
  end

  // egress readers, gated word by word on the published position or on the cell's link entry
  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      wants[e] = (requests[e] != 2'd0) || egr_req[e];
      open_cell[e] = resolved[e] && open_writer[e];
      open_count[e] = publish_count[writer[e]];
      open_stamp[e] = publish_stamp[writer[e]];
      closed[e] = info_valid[e] || (resolved[e] && !open_writer[e]);
      last_word[e] = info_valid[e] && info_end[e] && (reader_word[e][2:0] == info_last[e]);
      if (info_valid[e]) begin
        readable[e] = !reader_word[e][3] && (!info_end[e] || (reader_word[e][2:0] <= info_last[e]));
      end else begin
        readable[e] = open_cell[e] && (reader_word[e] < open_count[e]);
      end
      read_request[e] = active[e] && !finishing[e] && wants[e] && readable[e];
      read_cell[e] = reader_cell[e];
      read_word[e] = reader_word[e][2:0];

      // frames are taken only at a frame boundary, priority first
      take_priority[e] = !active[e] && wants[e] && queue_filled[e][1];
      take_bulk[e] = !active[e] && wants[e] && !queue_filled[e][1] && queue_filled[e][0];
      taken_descriptor[e] = queue_filled[e][1] ? queue_head[e][1] : queue_head[e][0];

      // a cell is passed once it is closed and the bank has sampled every read of it by this reader
      pass_wanted[e] = active[e] && (finishing[e] || reader_word[e][3]) && closed[e] && !pass_sent[e]
        && !read_recent[e];
      peek_wanted[e] = active[e] && !finishing[e] && !reader_word[e][3] && !info_valid[e] && !peek_busy[e]
        && resolved[e] && !open_writer[e];
      pass_answer[e] = data_valid && (data_op == OP_PASS) && (data_id == e[2:0]);
      peek_answer[e] = data_valid && (data_op == OP_PEEK) && (data_id == e[2:0]);
    end
  end

  // a reader that enters a cell learns once which writer still publishes it, one reader a cycle
  // only that writer's link write can close the cell, so the reader needs no compare after that
  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      resolve_wanted[e] = active[e] && !resolved[e];
      cell_change[e] = take_priority[e] || take_bulk[e] || (pass_answer[e] && !link_data[LINK_END]);
    end
  end

  round_robin #(.WIDTH(PORTS)) u_resolve_arbiter (
    .requests (resolve_wanted),
    .pointer  (resolve_pointer),
    .grant    (resolve_pick),
    .any      (resolve_any)
  );

  always_comb begin
    resolve_cell = '0;
    for (int e = 0; e < PORTS; e++) begin
      if (resolve_pick[e]) begin
        resolve_cell = resolve_cell | reader_cell[e];
      end
    end
    resolve_writer = '0;
    for (int p = 0; p < PORTS; p++) begin
      resolve_match[p] = publish_valid[p] && (publish_cell[p] == resolve_cell);
      if (resolve_match[p]) begin
        resolve_writer = resolve_writer | p[2:0];
      end
    end
    resolve_open = (resolve_match != '0) && ((resolve_match & link_grant) == '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_pointer <= {{(PORTS-1){1'b0}}, 1'b1};
      resolved <= '0;
      open_writer <= '0;
      writer <= '0;
    end else begin
      if (resolve_any) begin
        resolve_pointer <= {resolve_pick[PORTS-2:0], resolve_pick[PORTS-1]};
      end
      for (int e = 0; e < PORTS; e++) begin
        if (cell_change[e]) begin
          resolved[e] <= 1'b0;
          open_writer[e] <= 1'b0;
        end else if (resolve_pick[e]) begin
          resolved[e] <= 1'b1;
          open_writer[e] <= resolve_open;
          writer[e] <= resolve_writer;
        end else if (link_grant[writer[e]]) begin
          open_writer[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests <= '0;
      active <= '0;
      finishing <= '0;
      reader_cell <= '0;
      reader_word <= '0;
      sof_next <= '0;
      frame_stamp <= '0;
      info_valid <= '0;
      info_end <= '0;
      info_last <= '0;
      info_bytes <= '0;
      info_error <= '0;
      info_stamp <= '0;
      peek_busy <= '0;
      pass_sent <= '0;
      read_recent <= '0;
      mark2_sof <= '0;
      mark2_eof <= '0;
      mark2_waited <= '0;
    end else begin
      read_recent <= read_grant;
      for (int e = 0; e < PORTS; e++) begin
        requests[e] <= requests[e] + {1'b0, egr_req[e]} - {1'b0, read_grant[e]};

        mark2_sof[e] <= read_grant[e] && sof_next[e];
        mark2_eof[e] <= read_grant[e] && last_word[e];
        mark2_waited[e] <= read_grant[e] && !((requests[e] == 2'd0) && egr_req[e]);

        if (take_priority[e] || take_bulk[e]) begin
          active[e] <= 1'b1;
          reader_cell[e] <= taken_descriptor[e];
          reader_word[e] <= '0;
          sof_next[e] <= 1'b1;
          info_valid[e] <= 1'b0;
        end else if (read_grant[e]) begin
          sof_next[e] <= 1'b0;
          if (sof_next[e]) begin
            // the stamp flag comes from the first cell's link entry, or from its writer while the cell is open
            frame_stamp[e] <= info_valid[e] ? info_stamp[e] : open_stamp[e];
          end
          if (last_word[e]) begin
            finishing[e] <= 1'b1;
          end else begin
            reader_word[e] <= reader_word[e] + 1'b1;
          end
        end else if (pass_answer[e]) begin
          // the next cell and the frame end come from the entry that the pass returns
          if (link_data[LINK_END]) begin
            active[e] <= 1'b0;
            finishing[e] <= 1'b0;
          end else begin
            reader_cell[e] <= link_data[7:0];
            reader_word[e] <= '0;
            info_valid[e] <= 1'b0;
          end
        end else if (peek_answer[e]) begin
          info_valid[e] <= 1'b1;
          info_end[e] <= link_data[LINK_END];
          info_last[e] <= link_data[5:3];
          info_bytes[e] <= link_data[2:0];
          info_error[e] <= link_data[LINK_ERROR];
          info_stamp[e] <= link_data[LINK_STAMP];
        end

        // link operations issued and answered
        if (use_reader && reader_pick[e] && pass_wanted[e]) begin
          pass_sent[e] <= 1'b1;
        end else if (pass_answer[e]) begin
          pass_sent[e] <= 1'b0;
        end
        if (use_reader && reader_pick[e] && !pass_wanted[e]) begin
          peek_busy[e] <= 1'b1;
        end else if (peek_answer[e]) begin
          peek_busy[e] <= 1'b0;
        end
      end
    end
  end

  // frame marks beside the bank pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark3_sof <= '0;
      mark3_eof <= '0;
      mark3_waited <= '0;
      mark4_sof <= '0;
      mark4_eof <= '0;
      mark4_waited <= '0;
    end else begin
      mark3_sof <= mark2_sof;
      mark3_eof <= mark2_eof;
      mark3_waited <= mark2_waited;
      mark4_sof <= mark3_sof;
      mark4_eof <= mark3_eof;
      mark4_waited <= mark3_waited;
    end
  end

  // a frame is at least one cell long, so its first cell and stamp are still held when its first word returns
  // the end entry of a frame is still held when its last word returns, since a peek of the next frame takes longer
  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      mark_sof[e] = mark4_sof[e];
      mark_eof[e] = mark4_eof[e];
      mark_bytes[e] = mark4_eof[e] ? info_bytes[e] : 3'd0;
      mark_error[e] = mark4_eof[e] && info_error[e];
      mark_waited[e] = mark4_waited[e];
      mark_stamp[e] = mark4_sof[e] && frame_stamp[e];
      mark_tag[e] = mark4_sof[e] ? reader_cell[e] : 8'd0;
    end
  end

  // link pipeline: one request a cycle into the request register, read on port A, read data
  // register, then the modify stage, which writes port B and returns cells to the free list
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      link_ready[p] = link_pending[p] && classified[p];
      if (link_end[p]) begin
        link_entry[p] = {2'b00, stamped[p], link_error[p], copies[p], 1'b1, 2'b00, link_last[p], link_bytes[p]};
      end else begin
        link_entry[p] = {2'b00, stamped[p], 1'b0, copies[p], 1'b0, current_cell[p]};
      end
    end
    for (int e = 0; e < PORTS; e++) begin
      reader_op[e] = pass_wanted[e] || peek_wanted[e];
      walker_op[e] = walker_busy[e] && !walker_waiting[e];
    end
  end

  round_robin #(.WIDTH(PORTS)) u_link_arbiter (
    .requests (link_ready),
    .pointer  (link_pointer),
    .grant    (link_pick),
    .any      (link_any)
  );

  round_robin #(.WIDTH(PORTS)) u_reader_arbiter (
    .requests (reader_op),
    .pointer  (reader_pointer),
    .grant    (reader_pick),
    .any      (reader_any)
  );

  round_robin #(.WIDTH(PORTS)) u_walker_arbiter (
    .requests (walker_op),
    .pointer  (walker_pointer),
    .grant    (walker_pick),
    .any      (walker_any)
  );

  // link writes first, then readers and walkers in turn
  // a cell closes when its link write wins the request register, so the link grant is this pick
  assign link_grant = link_pick;
  assign use_reader = !link_any && reader_any && (!walker_any || !walker_turn);
  assign use_walker = !link_any && walker_any && (!reader_any || walker_turn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_pointer <= {{(PORTS-1){1'b0}}, 1'b1};
      reader_pointer <= {{(PORTS-1){1'b0}}, 1'b1};
      walker_pointer <= {{(PORTS-1){1'b0}}, 1'b1};
      walker_turn <= 1'b0;
      issue_valid <= 1'b0;
      issue_op <= OP_PEEK;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      issue_valid <= link_any || reader_any || walker_any;
      issue_op <= OP_PEEK;
      if (link_any) begin
        link_pointer <= {link_pick[PORTS-2:0], link_pick[PORTS-1]};
        issue_op <= OP_WRITE;
      end else if (use_walker) begin
        walker_pointer <= {walker_pick[PORTS-2:0], walker_pick[PORTS-1]};
        walker_turn <= 1'b0;
      end else if (use_reader) begin
        reader_pointer <= {reader_pick[PORTS-2:0], reader_pick[PORTS-1]};
        walker_turn <= walker_any;
      end
      for (int i = 0; i < PORTS; i++) begin
        if (use_walker && walker_pick[i]) begin
          issue_op <= (walker_cell[i] == walker_last[i]) ? OP_FREE : OP_WALK;
        end else if (use_reader && reader_pick[i]) begin
          issue_op <= pass_wanted[i] ? OP_PASS : OP_PEEK;
        end
      end
      macro_valid <= issue_valid;
      data_valid <= macro_valid;
      last_valid <= modify_write;
    end
  end

  always_ff @(posedge clk) begin
    issue_id <= '0;
    issue_cell <= '0;
    issue_entry <= '0;
    for (int i = 0; i < PORTS; i++) begin
      if (link_any && link_pick[i]) begin
        issue_cell <= link_cell[i];
        issue_entry <= link_entry[i];
      end else if (use_walker && walker_pick[i]) begin
        issue_id <= i[2:0];
        issue_cell <= walker_cell[i];
      end else if (use_reader && reader_pick[i]) begin
        issue_id <= i[2:0];
        issue_cell <= reader_cell[i];
      end
    end
    macro_op <= issue_op;
    macro_id <= issue_id;
    macro_cell <= issue_cell;
    macro_entry <= issue_entry;
    data_op <= macro_op;
    data_id <= macro_id;
    data_cell <= macro_cell;
    data_entry <= macro_entry;
    last_cell <= data_cell;
    last_entry <= modify_entry;
  end

  // read data register with its two bypasses; the modify stage carries the younger entry
  // the macro's read data is undefined when port A reads the entry that port B writes at the same edge
  always_ff @(posedge clk) begin
    if (modify_write && macro_valid && (data_cell == macro_cell)) begin
      link_data <= modify_entry;
    end else if (last_valid && macro_valid && (last_cell == macro_cell)) begin
      link_data <= last_entry;
    end else begin
      link_data <= macro_data;
    end
  end

  assign link_read_data = link_data;

  // modify stage: a link write stores its entry, a pass decrements the reader count,
  // and the last reader of a cell releases it instead of writing the count back
  assign pass_last = (link_data[11:9] == 3'd1);
  assign modify_write = data_valid && ((data_op == OP_WRITE) || ((data_op == OP_PASS) && !pass_last));
  assign modify_entry = (data_op == OP_WRITE) ? data_entry : {link_data[15:12], link_data[11:9] - 1'b1, link_data[8:0]};

  always_comb begin
    release_valid = 1'b0;
    release_cell = data_cell;
    if (data_valid) begin
      case (data_op)
        OP_PASS: release_valid = pass_last;
        OP_WALK: release_valid = 1'b1;
        OP_FREE: release_valid = 1'b1;
        default: release_valid = 1'b0;
      endcase
    end
  end

  sram_256x16 u_link (
    .clk             (clk),
    .read_enable     (issue_valid && ((issue_op == OP_PEEK) || (issue_op == OP_PASS) || (issue_op == OP_WALK))),
    .read_address    (issue_cell),
    .read_data       (macro_data),
    .write_enable    (modify_write),
    .write_address   (data_cell),
    .write_data      (modify_entry),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

endmodule
