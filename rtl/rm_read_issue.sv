// ============================================================================
// rm_read_issue.sv -- row pointers and read scheduling of the rate matcher
// ============================================================================

module rm_read_issue #(
  parameter int ROWS = 10
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic                 run_mode,
  input  logic [3:0]           rows,
  input  logic [15:0]          row_bits,
  input  logic [14:0]          step,
  input  logic [14:0]          start_index,
  input  logic [14:0]          filler_start,
  input  logic [14:0]          filler_end,
  input  logic [14:0]          filler_size,
  input  logic [14:0]          tail_bits,
  input  logic                 gap,
  input  logic [14:0]          valid_bits,
  input  logic [15:0]          e,

  input  logic [ROWS-1:0][9:0] room,
  input  logic [ROWS-1:0]      low,
  input  logic [ROWS-1:0]      hungry,
  input  logic [ROWS-1:0][ROWS-1:0] ahead,
  input  logic [ROWS-1:0][5:0] tail,
  output logic                 issue_valid,
  output logic [3:0]           issue_row,
  output logic [8:0]           issue_length,
  output logic [ROWS-1:0]      fetched,
  output logic                 reads_done,

  input  logic                 run_valid,
  output logic                 run_pending,
  input  logic                 run_hold,
  output logic                 run_ready,
  input  logic [7:0]           run_addr,
  input  logic [6:0]           run_offset,
  input  logic [7:0]           run_length,
  input  logic                 run_last,

  output logic                 read_valid,
  output logic [7:0]           read_addr,
  output logic [7:0]           read_addr_low,
  output logic                 data_valid,
  output logic [3:0]           data_row,
  output logic [5:0]           data_tail,
  output logic [6:0]           data_offset,
  output logic [6:0]           data_turn,
  output logic [7:0]           data_end,
  output logic [6:0]           data_resume,
  output logic [7:0]           data_resume_end,
  output logic [6:0]           data_resume_turn,
  output logic [7:0]           data_length
);

  typedef enum logic [1:0] {
    IDLE,
    INIT,
    FETCH
  } phase_t;

  phase_t phase;

  // Block constants
  logic        run;
  logic [3:0]  row_count;
  logic [15:0] bits_per_row;
  logic [14:0] row_step;
  logic [14:0] lower_end;
  logic [14:0] upper_start;
  logic [14:0] upper_bits;
  logic        has_gap;
  logic [14:0] valid_total;
  logic [14:0] filler_bits;
  logic        filler_short;
  logic [6:0]  filler_skip;
  logic [6:0]  wrap_span;
  logic [8:0]  upper_limit;

  // Row pointers
  logic [14:0] position  [ROWS];
  logic [14:0] distance  [ROWS];
  logic [15:0] remaining [ROWS];
  logic        upper     [ROWS];

  // Row starts
  logic [3:0]  init_row;
  logic [14:0] init_index;
  logic [15:0] init_sum;
  logic [14:0] init_next;
  logic        init_upper;
  logic        init_wrap;
  logic        init_upper_next;
  logic [15:0] wrap_bound;

  // Select
  logic [ROWS-1:0] wanted;
  logic [ROWS-1:0] has_bits;
  logic [ROWS-1:0] prepare_mask;
  logic [ROWS-1:0] decide_mask;
  logic [ROWS-1:0] update_mask;
  logic [ROWS-1:0][ROWS-1:0] precedes;
  logic [ROWS-1:0] slot_pick;
  logic [3:0]      slot_row;
  logic            slot_on;
  logic            slot_bypass;
  logic [14:0]     pick_position;
  logic [14:0]     pick_distance;
  logic [15:0]     pick_remaining;
  logic            pick_upper;

  // Prepare
  logic        prepare_on;
  logic [3:0]  prepare_row;
  logic [14:0] cand_position;
  logic [14:0] cand_distance;
  logic [15:0] cand_remaining;
  logic        cand_upper;
  logic [7:0]  to_word_end;
  logic [8:0]  distance_limit;
  logic [8:0]  remaining_limit;
  logic [7:0]  one_word;
  logic [8:0]  two_words;
  logic [6:0]  to_half_end;
  logic [7:0]  part_word;
  logic [8:0]  to_pair_end;
  logic        distance_below_word;
  logic        remaining_below_word;
  logic        distance_below_pair;
  logic        remaining_below_pair;
  logic        distance_below_half;
  logic        remaining_below_half;
  logic        remaining_below_limit;
  logic        cut_filler;
  logic [9:0]  filler_reach;
  logic        resume_fits;
  logic        resume_ok;
  logic [9:0]  resume_bound_a;
  logic [9:0]  resume_bound_b;
  logic [8:0]  resume_total;
  logic        pair_cut;
  logic        many_rows;

  // Decide
  logic        decide_on;
  logic [3:0]  decide_row;
  logic [14:0] decide_position;
  logic [14:0] decide_distance;
  logic [15:0] decide_remaining;
  logic        decide_upper;
  logic [7:0]  word_length;
  logic [8:0]  pair_length;
  logic [7:0]  part_length;
  logic        decide_resume_ok;
  logic        decide_pair_cut;
  logic        decide_cut_filler;
  logic [8:0]  resume_length;
  logic        take_resume;
  logic        take_whole;
  logic        fit_resumes;
  logic [6:0]  resume_skip;
  logic [9:0]  decide_room;
  logic        take_pair;
  logic        take_word;
  logic        take_part;
  logic        take_fit;
  logic        stall;
  logic        decide_accept;
  logic        prepare_accept;
  logic        pointer_issue;
  logic [8:0]  pointer_length;
  logic [7:0]  first_length;

  // Update
  logic        update_valid;
  logic [3:0]  update_row;
  logic [14:0] update_position;
  logic [14:0] update_distance;
  logic [15:0] update_remaining;
  logic        update_upper;
  logic [8:0]  update_length;
  logic        update_resume;
  logic        update_cut_filler;
  logic [7:0]  update_second;
  logic [14:0] resume_position;
  logic [14:0] resume_distance;
  logic        resume_boundary;
  logic        boundary;
  logic [14:0] next_position;
  logic [14:0] next_distance;
  logic [15:0] next_remaining;
  logic        next_upper;

  // Turbo runs
  logic        run_finished;
  logic [9:0]  run_room;
  logic [7:0]  run_rest;
  logic        run_cut;
  logic [15:0] run_after_whole;
  logic [15:0] run_after_part;
  logic        run_request;
  logic        run_take;
  logic        run_read;
  logic        run_issued;
  logic [7:0]  run_issued_length;
  logic [7:0]  run_part;
  logic [7:0]  run_left;
  logic        run_whole;
  logic [7:0]  run_piece;

  // Read requests
  logic        second_valid;
  logic [3:0]  second_row;
  logic [7:0]  second_addr;
  logic [7:0]  second_addr_low;
  logic        second_upper;
  logic [5:0]  second_tail;
  logic [7:0]  second_length;
  logic        tag_valid;
  logic [3:0]  tag_row    [2];
  logic [5:0]  tag_tail   [2];
  logic [6:0]  tag_offset [2];
  logic [7:0]  tag_length [2];
  logic [7:0]  tag_first  [2];
  logic [6:0]  tag_skip   [2];
  logic [6:0]  resume_start;
  logic        fetch_complete;

  // ==========================================================================
  // Block constants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      run       <= 1'b0;
      row_count <= 4'd1;
    end else if (start && phase == IDLE) begin
      run       <= run_mode;
      row_count <= rows;
    end
  end

  always_ff @(posedge clk) begin
    if (start && phase == IDLE) begin
      bits_per_row <= row_bits;
      row_step     <= step;
      lower_end    <= filler_start;
      upper_start  <= filler_end;
      upper_bits   <= tail_bits;
      has_gap      <= gap;
      valid_total  <= valid_bits;
      filler_bits  <= filler_size;
      filler_short <= (filler_size < 15'd128);
      filler_skip  <= filler_size[6:0];
      wrap_span    <= (filler_start < 15'd64) ? filler_start[6:0] : 7'd64;
      upper_limit  <= (tail_bits[14:9] != '0) ? 9'h1FF : tail_bits[8:0];
      wrap_bound   <= {1'b0, filler_start} + {1'b0, valid_bits};
      many_rows    <= (rows >= 4'd6);
    end
  end

  // ==========================================================================
  // Row starts
  // ==========================================================================

  // Row j starts j * E/Qm valid bits after k0, counted modulo the valid bits
  assign init_sum  = {1'b0, init_index} + {1'b0, row_step};
  assign init_wrap = (init_sum >= {1'b0, valid_total});
  assign init_next = init_wrap ? 15'(init_sum - {1'b0, valid_total}) : init_sum[14:0];

  // Whether the next start lies above the fillers is registered with it, so
  // that the row's pointer is selected by a flop. After a wrap the sum is
  // compared with the lower end plus the valid bits.
  assign init_upper_next = init_wrap ? (init_sum >= wrap_bound) : (init_sum >= {1'b0, lower_end});

  // ==========================================================================
  // Select
  // ==========================================================================

  // Every row drains at the same rate, so the wanted row with the least data
  // held or in flight goes first. The order is registered from the rooms
  // that the counts take next, so a read that reaches the counts in this
  // cycle is not yet in it, and its row goes behind the others for that
  // cycle. A row in the prepare or decide stage waits until its pointer is
  // written back. A row whose last bits reach the counts in this cycle may
  // still be chosen once, behind every other row, and then reads nothing.
  for (genvar i = 0; i < ROWS; i++) begin : g_precedes
    for (genvar j = 0; j < ROWS; j++) begin : g_other
      if (i == j) begin : g_self
        assign precedes[i][j] = 1'b1;
      end else if (i < j) begin : g_below
        assign precedes[i][j] = (update_mask[i] != update_mask[j]) ? update_mask[j] : ahead[i][j];
      end else begin : g_above
        assign precedes[i][j] = (update_mask[i] != update_mask[j]) ? update_mask[j] : !ahead[j][i];
      end
    end
  end

  always_comb begin
    wanted = has_bits & ~prepare_mask & ~decide_mask & (low | hungry);

    slot_on = (wanted != '0);
    for (int i = 0; i < ROWS; i++)
      slot_pick[i] = wanted[i] && ((~wanted | precedes[i]) == '1);

    slot_row = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (slot_pick[row])
        slot_row = slot_row | 4'(row);
    end
  end

  // The pointer is picked with the one-hot choice, so that the wide select
  // does not wait for the row number
  always_comb begin
    slot_bypass    = 1'b0;
    pick_position  = '0;
    pick_distance  = '0;
    pick_remaining = '0;
    pick_upper     = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      if (slot_pick[row]) begin
        slot_bypass    = slot_bypass | (update_valid && update_row == 4'(row));
        pick_position  = pick_position | position[row];
        pick_distance  = pick_distance | distance[row];
        pick_remaining = pick_remaining | remaining[row];
        pick_upper     = pick_upper | upper[row];
      end
    end
  end

  // Candidate pointer, with the one written back in this cycle bypassed
  always_ff @(posedge clk) begin
    if (prepare_accept) begin
      prepare_row <= slot_row;
      if (slot_bypass) begin
        cand_position  <= next_position;
        cand_distance  <= next_distance;
        cand_remaining <= next_remaining;
        cand_upper     <= next_upper;
      end else begin
        cand_position  <= pick_position;
        cand_distance  <= pick_distance;
        cand_remaining <= pick_remaining;
        cand_upper     <= pick_upper;
      end
    end
  end

  // ==========================================================================
  // Prepare
  // ==========================================================================

  // Segment lengths of the candidate for one window, two windows and up to
  // the next 64-bit boundary, each cut at the next NULL bit or wrap and at
  // the row's end. A window runs from the candidate to the second 64-bit
  // boundary after it. The decide stage then only compares them with the room.
  assign to_word_end     = 8'd128 - {2'b00, cand_position[5:0]};
  assign to_half_end     = 7'd64 - {1'b0, cand_position[5:0]};
  assign distance_limit  = (cand_distance[14:9] != '0)  ? 9'h1FF : cand_distance[8:0];
  assign remaining_limit = (cand_remaining[15:9] != '0) ? 9'h1FF : cand_remaining[8:0];

  // Each is the least of three bounds, with the three compares made side
  // by side rather than one after the other. The 64-bit boundary is never
  // beyond the word end, so the part needs only its own bound.
  assign to_pair_end           = {1'b0, to_word_end} + 9'd128;
  assign distance_below_word   = (distance_limit < {1'b0, to_word_end});
  assign remaining_below_word  = (remaining_limit < {1'b0, to_word_end});
  assign distance_below_pair   = (distance_limit < to_pair_end);
  assign remaining_below_pair  = (remaining_limit < to_pair_end);
  assign distance_below_half   = (distance_limit < {2'b00, to_half_end});
  assign remaining_below_half  = (remaining_limit < {2'b00, to_half_end});
  assign remaining_below_limit = (remaining_limit < distance_limit);

  always_comb begin
    if (distance_below_word ? remaining_below_limit : remaining_below_word)
      one_word = remaining_limit[7:0];
    else if (distance_below_word)
      one_word = distance_limit[7:0];
    else
      one_word = to_word_end;

    if (distance_below_pair ? remaining_below_limit : remaining_below_pair)
      two_words = remaining_limit;
    else if (distance_below_pair)
      two_words = distance_limit;
    else
      two_words = to_pair_end;

    if (distance_below_half ? remaining_below_limit : remaining_below_half)
      part_word = remaining_limit[7:0];
    else if (distance_below_half)
      part_word = distance_limit[7:0];
    else
      part_word = {1'b0, to_half_end};
  end

  // A read that meets a cut inside its window resumes after it in the same
  // read: past the fillers when they end inside the window, or at bit 0
  // after the end of the buffer, whose low half then comes from word 0. The
  // total is the least of the window, the region after the cut and the
  // remaining bits.
  assign cut_filler     = !cand_upper && has_gap;
  assign filler_reach   = {1'b0, distance_limit} + {3'b000, filler_skip};
  assign resume_fits    = cut_filler ? (filler_short && (filler_reach < {2'b00, to_word_end}))
                                     : (cand_position[6] && !({2'b00, to_half_end} < distance_limit));
  assign resume_ok      = resume_fits && (distance_limit < remaining_limit);
  assign resume_bound_a = cut_filler ? ({2'b00, to_word_end} - {3'b000, filler_skip})
                                     : ({1'b0, distance_limit} + {3'b000, wrap_span});
  assign resume_bound_b = cut_filler ? ({1'b0, distance_limit} + {1'b0, upper_limit}) : 10'h3FF;

  always_comb begin
    if ((resume_bound_a <= resume_bound_b) && (resume_bound_a <= {1'b0, remaining_limit}))
      resume_total = resume_bound_a[8:0];
    else if (resume_bound_b <= {1'b0, remaining_limit})
      resume_total = resume_bound_b[8:0];
    else
      resume_total = remaining_limit;
  end

  // From six rows on, where the port rather than the row turnaround limits
  // the reads, a pair is not cut at the fillers or a wrap. Its second window
  // is then read alone and can resume after the cut.
  assign pair_cut = many_rows && distance_below_pair && (distance_limit < remaining_limit);

  // The room is taken a cycle early. A row is chosen again only after its
  // last read has reached the counts, and rooms of other rows only grow.
  always_ff @(posedge clk) begin
    if (decide_accept) begin
      decide_room      <= room[prepare_row];
      decide_row       <= prepare_row;
      decide_position  <= cand_position;
      decide_distance  <= cand_distance;
      decide_remaining <= cand_remaining;
      decide_upper     <= cand_upper;
      word_length      <= one_word;
      pair_length      <= two_words;
      part_length      <= part_word;
      decide_resume_ok  <= resume_ok;
      decide_pair_cut   <= pair_cut;
      decide_cut_filler <= cut_filler;
      resume_length     <= resume_total;
    end
  end

  // ==========================================================================
  // Decide
  // ==========================================================================

  // A read takes two windows when they fit, else one window with its resume
  // after a cut, else as much of that as the room holds once the room is 32
  // bits or more, else the part up to the next 64-bit boundary. A window
  // starts on any 64-bit boundary, so a read cut short by the room leaves no
  // short piece behind. The second word of a pair holds the port for one
  // cycle, in which a waiting decision and the stages behind it hold.
  assign stall          = second_valid;
  assign decide_accept  = !(stall && decide_on);
  assign prepare_accept = decide_accept || !prepare_on;
  assign take_pair      = (decide_room >= {1'b0, pair_length}) && (pair_length != {1'b0, word_length}) && !decide_pair_cut;
  assign take_word      = (decide_room >= {2'b00, word_length});
  assign take_whole     = decide_resume_ok ? (decide_room >= {1'b0, resume_length}) : take_word;
  assign take_part      = (decide_room >= {2'b00, part_length});
  assign take_fit       = (decide_room[9:5] != '0);
  assign fit_resumes    = take_fit && (decide_room > {2'b00, word_length});
  assign take_resume    = decide_resume_ok && (take_whole || fit_resumes);
  assign pointer_issue  = decide_on && !run && !stall && (decide_remaining != '0) && (take_word || take_part || take_fit);
  assign pointer_length = take_pair ? pair_length :
                          (take_whole && decide_resume_ok) ? resume_length :
                          take_whole ? {1'b0, word_length} :
                          take_fit ? {1'b0, decide_room[7:0]} :
                          take_word ? {1'b0, word_length} : {1'b0, part_length};
  assign first_length   = (take_whole && decide_resume_ok) ? resume_length[7:0] :
                          (take_whole || take_pair) ? word_length :
                          take_fit ? decide_room[7:0] :
                          take_word ? word_length : part_length;

  // Turbo runs, cut at E. The run taken in the last cycle is not yet in the
  // counts, so it is taken off the room here. Its length register is zero
  // when no run was read, so that no select stands before the subtraction.
  // A run that does not fit is read in parts, the first part as far as the
  // room goes, because the row is primed only near full and a run shorter
  // than a word can leave it short of that.
  assign run_room       = room[0] - {2'b00, run_issued_length};
  assign run_rest       = run_length - run_part;
  assign run_cut        = (remaining[0][15:8] == '0) && (remaining[0][7:0] < run_rest);
  assign run_left       = run_cut ? remaining[0][7:0] : run_rest;

  // Both outcomes of the room compare are worked out beside it, so that the
  // compare selects the new count instead of feeding a subtraction
  assign run_whole       = run_cut ? (run_room >= {2'b00, remaining[0][7:0]}) : (run_room >= {2'b00, run_rest});
  assign run_piece       = run_whole ? run_left : run_room[7:0];
  assign run_after_whole = run_cut ? 16'd0 : remaining[0] - {8'b0, run_rest};
  assign run_after_part  = remaining[0] - {8'b0, run_room[7:0]};

  assign run_pending    = (phase == FETCH) && run && !run_finished && run_valid;
  assign run_request    = run_pending && (remaining[0] == '0 || run_room != 10'd0);
  assign run_take       = run_request && !run_hold;
  assign run_read       = run_take && (remaining[0] != '0);
  assign run_ready      = run_take && (run_whole || remaining[0] == '0);

  // Reads reach the row counts one cycle after the decision
  assign issue_valid  = update_valid | run_issued;
  assign issue_row    = run ? 4'd0 : update_row;
  assign issue_length = run ? {1'b0, run_issued_length} : update_length;

  // Bits skipped inside the read, the fillers or the buffer's end up to the
  // word end
  assign resume_skip  = decide_cut_filler ? filler_skip
                                          : 7'(7'd64 - {1'b0, decide_position[5:0]} - decide_distance[6:0]);

  always_ff @(posedge clk) begin
    update_row        <= decide_row;
    update_position   <= decide_position;
    update_distance   <= decide_distance;
    update_remaining  <= decide_remaining;
    update_upper      <= decide_upper;
    update_length     <= pointer_length;
    update_resume     <= take_resume;
    update_cut_filler <= decide_cut_filler;
    update_second     <= take_whole ? 8'(resume_length - {1'b0, word_length})
                                    : 8'(decide_room[7:0] - word_length);
    run_issued_length <= run_read ? run_piece : 8'd0;
  end

  // ==========================================================================
  // Update
  // ==========================================================================

  assign boundary       = (update_distance[14:9] == '0) && (update_distance[8:0] == update_length);
  assign next_remaining = update_remaining - {7'b0, update_length};

  assign resume_position = update_cut_filler ? upper_start : 15'd0;
  assign resume_distance = update_cut_filler ? upper_bits : lower_end;
  assign resume_boundary = (resume_distance == {7'b0, update_second});

  always_comb begin
    if (update_resume && !resume_boundary) begin
      next_position = resume_position + {7'b0, update_second};
      next_distance = resume_distance - {7'b0, update_second};
      next_upper    = update_cut_filler;
    end else if (update_resume && !update_cut_filler && has_gap) begin
      next_position = upper_start;
      next_distance = upper_bits;
      next_upper    = 1'b1;
    end else if (update_resume) begin
      next_position = '0;
      next_distance = lower_end;
      next_upper    = 1'b0;
    end else if (!boundary) begin
      next_position = update_position + {6'b0, update_length};
      next_distance = update_distance - {6'b0, update_length};
      next_upper    = update_upper;
    end else if (!update_upper && has_gap) begin
      next_position = upper_start;
      next_distance = upper_bits;
      next_upper    = 1'b1;
    end else begin
      next_position = '0;
      next_distance = lower_end;
      next_upper    = 1'b0;
    end
  end

  // Each row's position, distance and side load through a clock gate of
  // their own, from the setup in INIT and from the update in FETCH
  logic [14:0] load_position;
  logic [14:0] load_distance;
  logic        load_upper;

  always_comb begin
    if (phase == INIT) begin
      load_position = init_upper ? init_index + filler_bits : init_index;
      load_distance = init_upper ? valid_total - init_index : lower_end - init_index;
      load_upper    = init_upper;
    end else begin
      load_position = next_position;
      load_distance = next_distance;
      load_upper    = next_upper;
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic        row_load;
    logic        row_clk;
    logic [14:0] row_position;
    logic [14:0] row_distance;
    logic        row_upper;

    assign row_load = !rst && (((phase == INIT) && (init_row == 4'(row)))
                               || ((phase == FETCH) && update_valid && (update_row == 4'(row))));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_position <= load_position;
      row_distance <= load_distance;
      row_upper    <= load_upper;
    end

    assign position[row] = row_position;
    assign distance[row] = row_distance;
    assign upper[row]    = row_upper;
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (row >= int'(row_count) || fetch_complete)
        fetched[row] = 1'b1;
      else if (phase != FETCH)
        fetched[row] = 1'b0;
      else if (run)
        fetched[row] = run_finished && !run_issued;
      else
        fetched[row] = (remaining[row] == '0) && !(update_valid && update_row == 4'(row));
    end
  end

  assign reads_done = (phase == FETCH) && (&fetched) && !update_valid && !run_issued && !second_valid &&
                      !read_valid && !tag_valid && !data_valid;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase          <= IDLE;
      update_mask    <= '0;
      has_bits       <= '0;
      prepare_on     <= 1'b0;
      decide_on      <= 1'b0;
      prepare_mask   <= '0;
      decide_mask    <= '0;
      update_valid   <= 1'b0;
      run_issued     <= 1'b0;
      run_finished   <= 1'b0;
      run_part       <= 8'd0;
      fetch_complete <= 1'b0;
      for (int row = 0; row < ROWS; row++)
        remaining[row] <= '0;
    end else begin
      update_valid <= pointer_issue;
      update_mask  <= pointer_issue ? decide_mask : '0;
      run_issued   <= run_read;
      for (int row = 0; row < ROWS; row++)
        has_bits[row] <= (phase == FETCH) && (row < int'(row_count)) && (remaining[row] != '0) &&
                         !(update_valid && (update_row == 4'(row)) && (next_remaining == '0));
      if (decide_accept) begin
        decide_on   <= prepare_on && !reads_done;
        decide_mask <= reads_done ? '0 : prepare_mask;
      end
      if (prepare_accept) begin
        prepare_on   <= (phase == FETCH) && slot_on && !reads_done;
        prepare_mask <= ((phase == FETCH) && !reads_done) ? slot_pick : '0;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            init_row       <= '0;
            init_index     <= start_index;
            init_upper     <= (start_index >= filler_start);
            run_finished   <= 1'b0;
            run_part       <= 8'd0;
            fetch_complete <= 1'b0;
            remaining[0]   <= e;
            if (run_mode)
              phase <= FETCH;
            else
              phase <= INIT;
          end
        end

        INIT: begin
          remaining[init_row] <= bits_per_row;
          init_index          <= init_next;
          init_upper          <= init_upper_next;
          init_row            <= init_row + 4'd1;
          if (init_row == row_count - 4'd1)
            phase <= FETCH;
        end

        FETCH: begin
          if (run_take) begin
            remaining[0] <= run_whole ? run_after_whole : run_after_part;
            run_part     <= run_whole ? 8'd0 : run_part + run_room[7:0];
            if (run_last && run_whole)
              run_finished <= 1'b1;
          end

          if (update_valid)
            remaining[update_row] <= next_remaining;

          if (reads_done) begin
            fetch_complete <= 1'b1;
            phase          <= IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Read requests and tags
  // ==========================================================================

  // The tags follow the request through the macro and the wrapper register
  assign resume_start = tag_offset[1] + tag_first[1][6:0] + tag_skip[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      second_valid <= 1'b0;
      tag_valid    <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      read_valid   <= pointer_issue | run_read | second_valid;
      second_valid <= pointer_issue && take_pair;
      tag_valid    <= read_valid;
      data_valid   <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_issue) begin
      second_row    <= decide_row;
      second_addr     <= decide_position[14:7] + 8'd1;
      second_addr_low <= decide_position[14:7] + (decide_position[6] ? 8'd2 : 8'd1);
      second_upper    <= decide_position[6];
      second_tail   <= tail[decide_row] + first_length[5:0];
      second_length <= 8'(pair_length - {1'b0, word_length});
    end

    if (second_valid) begin
      read_addr     <= second_addr;
      read_addr_low <= second_addr_low;
      tag_row[0]    <= second_row;
      tag_tail[0]   <= second_tail;
      tag_offset[0] <= {second_upper, 6'd0};
      tag_length[0] <= second_length;
      tag_first[0]  <= second_length;
      tag_skip[0]   <= '0;
    end else if (pointer_issue || run_read) begin
      read_addr     <= run ? run_addr : decide_position[14:7];
      read_addr_low <= run ? run_addr :
                       (take_resume && !decide_cut_filler) ? 8'd0 : decide_position[14:7] + {7'b0, decide_position[6]};
      tag_row[0]    <= run ? 4'd0 : decide_row;
      tag_tail[0]   <= run ? tail[0] + run_issued_length[5:0] : tail[decide_row];
      tag_offset[0] <= run ? run_offset + 7'(run_part) : decide_position[6:0];
      tag_length[0] <= run ? run_piece : first_length;
      tag_first[0]  <= run ? run_piece : take_resume ? word_length : first_length;
      tag_skip[0]   <= (!run && take_resume) ? resume_skip : 7'd0;
    end

    tag_row[1]    <= tag_row[0];
    tag_tail[1]   <= tag_tail[0];
    tag_offset[1] <= tag_offset[0];
    tag_length[1] <= tag_length[0];
    tag_first[1]  <= tag_first[0];
    tag_skip[1]   <= tag_skip[0];
    data_row      <= tag_row[1];
    data_tail     <= tag_tail[1];
    data_offset   <= tag_offset[1];
    data_turn     <= tag_offset[1] - {1'b0, tag_tail[1]};
    data_end      <= {1'b0, tag_offset[1]} + tag_first[1];
    data_resume      <= resume_start;
    data_resume_end  <= {1'b0, resume_start} + (tag_length[1] - tag_first[1]);
    data_resume_turn <= tag_offset[1] - {1'b0, tag_tail[1]} + tag_skip[1];
    data_length   <= tag_length[1];
  end

endmodule
