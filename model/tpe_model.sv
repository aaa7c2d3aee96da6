// ============================================================================
// tpe_model.sv    Blida-TPE reference model for the testbench scoreboard
// ============================================================================

package tpe_model_pkg;

  // -------------------------------------------------------------- constants
  localparam int SITES       = 4;
  localparam int LOG_RECORDS = 4096;
  localparam int MERGE_DEPTH = 4;
  localparam int T2_MAX      = 3928;
  localparam int DRAIN_T_MAX = 1003;

  // edges kept for the halt causes; a fill held this long counts as settled
  localparam int CAUSE_HISTORY = 1024;
  localparam int FILL_SETTLED  = 40;

  localparam bit [2:0] KIND_RUN   = 3'd0;
  localparam bit [2:0] KIND_FAIL  = 3'd1;
  localparam bit [2:0] KIND_PAGE  = 3'd2;
  localparam bit [2:0] KIND_START = 3'd4;
  localparam bit [2:0] KIND_STOP  = 3'd5;
  localparam bit [2:0] KIND_HALT  = 3'd6;

  localparam bit [1:0] TOKEN_NONE  = 2'd0;
  localparam bit [1:0] TOKEN_START = 2'd1;
  localparam bit [1:0] TOKEN_STOP  = 2'd2;
  localparam bit [1:0] TOKEN_HALT  = 2'd3;

  localparam bit [2:0] FLOW_NEXT  = 3'd0;
  localparam bit [2:0] FLOW_JUMP  = 3'd1;
  localparam bit [2:0] FLOW_LOOP0 = 3'd2;
  localparam bit [2:0] FLOW_LOOP1 = 3'd3;
  localparam bit [2:0] FLOW_SET0  = 3'd4;
  localparam bit [2:0] FLOW_SET1  = 3'd5;
  localparam bit [2:0] FLOW_NEXT6 = 3'd6;
  localparam bit [2:0] FLOW_END   = 3'd7;

  // ---------------------------------------------------------------- vector
  typedef struct packed {
    bit        cle;
    bit        ale;
    bit        drive;
    bit        strobe;
    bit        mark;
    bit [7:0]  data;
    bit [7:0]  mask;
    bit [23:0] row;
    bit        last;
  } vector_t;

  // ------------------------------------------------------------ assembler
  function automatic bit [63:0] instruction(
      bit [2:0] flow = FLOW_NEXT, bit [8:0] target = 0, bit [7:0] repeats = 0,
      bit cle = 0, bit ale = 0, bit drive = 0, bit strobe = 0, bit mark = 0,
      bit [2:0] source = 0, bit [2:0] addr_op = 0, bit [2:0] gen_op = 0,
      bit [15:0] operand = 0, bit [7:0] mask = 8'hFF);
    /*verilator no_inline_task*/
    return {flow, target, repeats, cle, ale, drive, strobe, mark,
            source, addr_op, gen_op, operand, mask, 6'b0};
  endfunction

  function automatic bit [63:0] make_record(bit [2:0] kind, bit [1:0] site,
                                            bit [58:0] body);
    /*verilator no_inline_task*/
    return {kind, site, body};
  endfunction

  // ============================================================================
  // Pattern engine
  // ============================================================================
  class tpe_engine;
    bit [63:0] memory [512];
    bit [8:0]  current;
    bit [8:0]  in_flight;
    int        issue_count;
    bit [15:0] loop0;
    bit [15:0] loop1;
    bit [15:0] column;
    bit [23:0] row;
    bit [7:0]  generator;
    bit        running;

    function void start(bit [8:0] pc);
      current     = pc;
      in_flight   = pc + 9'd1;
      issue_count = 0;
      loop0       = 0;
      loop1       = 0;
      column      = 0;
      row         = 0;
      generator   = 0;
      running     = 1;
    endfunction

    // next vector without changing state
    function vector_t peek();
      tpe_engine copy;
      copy = new();
      copy.memory      = memory;
      copy.current     = current;
      copy.in_flight   = in_flight;
      copy.issue_count = issue_count;
      copy.loop0       = loop0;
      copy.loop1       = loop1;
      copy.column      = column;
      copy.row         = row;
      copy.generator   = generator;
      copy.running     = running;
      return copy.step();
    endfunction

    function vector_t step();
      vector_t   v;
      bit [63:0] word;
      bit [2:0]  flow;
      bit [8:0]  target;
      bit [7:0]  repeats;
      bit [2:0]  source;
      bit [2:0]  addr_op;
      bit [2:0]  gen_op;
      bit [15:0] operand;
      bit        taken;

      word    = memory[current];
      flow    = word[63:61];
      target  = word[60:52];
      repeats = word[51:44];
      source  = word[38:36];
      addr_op = word[35:33];
      gen_op  = word[32:30];
      operand = word[29:14];

      v        = '0;
      v.cle    = word[43];
      v.ale    = word[42];
      v.drive  = word[41];
      v.strobe = word[40];
      v.mark   = word[39];
      v.mask   = word[13:6];
      v.row    = row;
      case (source)
        3'd0: v.data = operand[7:0];
        3'd1: v.data = generator;
        3'd2: v.data = column[7:0];
        3'd3: v.data = column[15:8];
        3'd4: v.data = row[7:0];
        3'd5: v.data = row[15:8];
        3'd6: v.data = row[23:16];
        3'd7: v.data = ~generator;
      endcase

      // counters after the data byte
      case (addr_op)
        3'd1: column = column + 16'd1;
        3'd2: begin
          row    = row + 24'd1;
          column = 0;
        end
        3'd3: column = 0;
        3'd4: begin
          row    = 0;
          column = 0;
        end
        3'd5: column = operand;
        3'd6: row = {8'd0, operand};
        default: ;
      endcase
      case (gen_op)
        3'd1: generator = {generator[6:0], generator[7] ^ generator[5] ^ generator[4] ^ generator[3]};
        3'd2: generator = ~generator;
        3'd3: generator = generator + 8'd1;
        3'd4: generator = operand[7:0];
        default: ;
      endcase

      // change of flow at the last issue
      if (issue_count < int'(repeats)) begin
        issue_count++;
        return v;
      end
      issue_count = 0;
      taken = 0;
      case (flow)
        FLOW_JUMP:  taken = 1;
        FLOW_LOOP0: if (loop0 != 0) begin
          loop0 = loop0 - 16'd1;
          taken = 1;
        end
        FLOW_LOOP1: if (loop1 != 0) begin
          loop1 = loop1 - 16'd1;
          taken = 1;
        end
        FLOW_SET0: loop0 = operand;
        FLOW_SET1: loop1 = operand;
        default: ;
      endcase
      if (flow == FLOW_END) begin
        v.last  = 1;
        running = 0;
        return v;
      end
      begin
        bit [8:0] next_fetch;
        next_fetch = taken ? target : in_flight + 9'd1;
        current    = in_flight;
        in_flight  = next_fetch;
      end
      return v;
    endfunction
  endclass

  // ============================================================================
  // Compare units, merge queues, allocator, log and drain FIFOs
  // ============================================================================
  typedef struct {
    int        tap_edge;
    bit        strobe;
    bit        mark;
    bit [7:0]  expected;
    bit [7:0]  mask;
    bit [7:0]  received;
    bit [1:0]  token;
    bit        from_end;
  } stage_t;

  typedef struct {
    int        ready_edge;
    bit [63:0] record;
  } pending_record_t;

  typedef struct {
    int        ready_edge;
    int        site;
    bit [31:0] entry;
  } pending_drain_t;

  // one cycle of grants: the log slots base..base+count-1 in rotate order
  typedef struct {
    int        edge_index;
    int        base;
    int        rotate;
    bit [3:0]  sites;
    bit [63:0] records [4];
  } grant_group_t;

  class tpe_chip_model;
    // configuration
    int        round_trip   [SITES];
    int        site_t1      [SITES];
    int        t2;
    int        drain_t;
    int        merge_depth;

    // compare state
    stage_t    stages       [SITES][$];
    int        mark_edges   [SITES][$];
    bit [23:0] page_queue   [SITES][$];
    bit        page_open    [SITES];
    bit [23:0] page_address [SITES];
    int        page_fails   [SITES];
    bit        page_mode    [SITES];
    int        open_run     [SITES];
    longint    strobe_count [SITES];
    longint    previous_fail[SITES];
    bit        page_overrun [SITES];

    // C1 to C3 and the merge queues
    pending_record_t c3      [SITES][$];
    bit [63:0] merge_queue   [SITES][$];
    bit        queue_overflow;
    int        write_count;
    int        site_records  [SITES];
    int        rotate;
    bit        log_full;
    int        edge_now;
    int        last_grant_edge;

    // log contents: group of each slot; old contents survive a clear
    grant_group_t groups [$];
    int        slot_group    [LOG_RECORDS];

    // drain entries in C1 and C2, the two-entry push buffers and the FIFOs
    pending_drain_t drain_pipe    [SITES][$];
    pending_drain_t push_buffer   [SITES][$];
    bit        drain_dropped  [SITES];
    int        buffer_boundary;
    int        drain_written  [2];
    int        drain_popped   [2];

    // halt
    int        halt_edge;
    int        drain_halt_edge;
    int        drain_halt_late;

    // Halt causes of STATUS bits 6 and 7. A threshold write, a log clear or
    // a pause change is seen here when the bench queues it, so each bit may
    // take either value until the request has surely taken effect.
    int        t2_chip;
    int        t2_low;
    int        t2_high;
    int        t2_settle_edge;
    int        drain_t_chip;
    int        drain_t_low;
    int        drain_t_high;
    int        drain_t_settle_edge;
    int        count_high;
    int        clear_settle_edge;
    bit        drain_pause;
    int        fill_seen        [2];
    int        fill_change_edge [2];
    int        cause_edge       [CAUSE_HISTORY];
    bit [1:0]  cause_log        [CAUSE_HISTORY];
    bit [1:0]  cause_drain      [CAUSE_HISTORY];

    // History of the causes in STATUS bits 16 and 17, as value sets like
    // the causes', log first. A clear of bit 5 is taken at some edge before
    // its settle edge, so history_held follows the chip without it and
    // history_cleared with it, until the settle edge ends the choice.
    bit [1:0]  cause_previous   [2];
    bit [1:0]  history_held     [2];
    bit [1:0]  history_cleared  [2];
    bit        history_pending;
    int        history_settle_edge;
    bit        history_with_log;
    int        history_count;
    bit [1:0]  history_log      [CAUSE_HISTORY];
    bit [1:0]  history_drain    [CAUSE_HISTORY];

    int        record_total   [SITES];
    bit [63:0] site_stream    [SITES][$];
    bit [31:0] drain_stream   [2][$];
    bit        debug;
    int        errors;

    function new();
      merge_depth = MERGE_DEPTH;
      t2          = 4095;
      drain_t     = 2047;
      for (int s = 0; s < SITES; s++) begin
        round_trip[s] = 1;
        site_t1[s]    = 4095;
      end
      foreach (slot_group[n]) slot_group[n] = -1;
      foreach (cause_edge[k]) cause_edge[k] = -1;
      buffer_boundary = 0;
      drain_pause     = 0;
      reset_pattern_domain();
    endfunction

    // pattern domain reset: everything but the log memory
    function void reset_pattern_domain();
      for (int s = 0; s < SITES; s++) begin
        stages[s].delete();
        mark_edges[s].delete();
        page_queue[s].delete();
        c3[s].delete();
        merge_queue[s].delete();
        drain_pipe[s].delete();
        push_buffer[s].delete();
        drain_dropped[s] = 0;
        page_open[s]     = 0;
        page_fails[s]    = 0;
        page_mode[s]     = 0;
        open_run[s]      = 0;
        strobe_count[s]  = 0;
        previous_fail[s] = -1;
        page_overrun[s]  = 0;
        site_records[s]  = 0;
        round_trip[s]    = 1;
        site_t1[s]       = 4095;
      end
      for (int f = 0; f < 2; f++) begin
        drain_written[f] = 0;
        drain_popped[f]  = 0;
      end
      write_count     = 0;
      queue_overflow  = 0;
      log_full        = 0;
      halt_edge       = -1;
      drain_halt_edge = -1;
      drain_halt_late = -1;
      last_grant_edge = -1;
      rotate          = 0;

      // thresholds to their reset values, both fills empty
      t2_chip             = T2_MAX;
      t2_low              = T2_MAX;
      t2_high             = T2_MAX;
      t2_settle_edge      = -1;
      drain_t_chip        = DRAIN_T_MAX;
      drain_t_low         = DRAIN_T_MAX;
      drain_t_high        = DRAIN_T_MAX;
      drain_t_settle_edge = -1;
      count_high          = 0;
      clear_settle_edge   = -1;
      for (int f = 0; f < 2; f++) begin
        fill_seen[f]        = 0;
        fill_change_edge[f] = edge_now;
      end

      // both causes and both histories at 0
      for (int i = 0; i < 2; i++) begin
        cause_previous[i]  = 2'b01;
        history_held[i]    = 2'b01;
        history_cleared[i] = 2'b00;
      end
      history_pending     = 0;
      history_settle_edge = -1;
      history_with_log    = 0;
      history_count       = 0;
    endfunction

    // A write of CMD_CLEAR with bit 5 set, queued now and taken by
    // settle_edge. with_log marks bit 4 in the same write, whose log clear
    // comes after it, so the log cause in the cycle of the write is the one
    // of the W before the clear. Call it before clear_log.
    function void clear_history(int settle_edge, bit with_log);
      for (int i = 0; i < 2; i++) begin
        history_held[i]    = history_held[i] | history_cleared[i];
        history_cleared[i] = 2'b00;
      end
      history_pending     = 1;
      history_settle_edge = settle_edge;
      history_with_log    = with_log;
      history_count       = write_count;
    endfunction

    function void clear_log(int settle_edge = -1);
      if (settle_edge >= 0) begin
        if (edge_now >= clear_settle_edge || write_count > count_high) count_high = write_count;
        clear_settle_edge = settle_edge;
      end
      write_count = 0;
      halt_edge   = -1;
      for (int s = 0; s < SITES; s++) begin
        site_records[s] = 0;
        page_mode[s]    = 0;
      end
      rotate = 0;
    endfunction

    // ------------------------------------------------------------ inputs
    // A vector (or the token stage after the last one) enters the delay line
    function void issue(int site, int edge_index, vector_t v, bit [7:0] received,
                        bit [1:0] token);
      stage_t st;
      st.tap_edge = edge_index + round_trip[site];
      st.strobe   = v.strobe;
      st.mark     = v.mark;
      st.expected = v.data;
      st.mask     = v.mask;
      st.received = received;
      st.token    = token;
      st.from_end = 0;
      stages[site].push_back(st);
      if (v.mark) begin
        int held;
        held = 0;
        foreach (mark_edges[site][i])
          if (mark_edges[site][i] + round_trip[site] > edge_index) held++;
        if (held >= 4) page_overrun[site] = 1;
        else begin
          page_queue[site].push_back(v.row);
          mark_edges[site].push_back(edge_index);
        end
      end
    endfunction

    // a stop sampled in the first two cycles after a start lets no vector issue
    function void empty_run(int site, int edge_index, bit halted = 0);
      emit(site, edge_index, make_record(KIND_START, site[1:0], 59'd0));
      emit(site, edge_index, make_record(halted ? KIND_HALT : KIND_STOP, site[1:0], 59'd0));
    endfunction

    function void end_token(int site, int edge_index, bit [1:0] token, bit from_end);
      stage_t st;
      st          = '{default: 0};
      st.tap_edge = edge_index + round_trip[site];
      st.token    = token;
      st.from_end = from_end;
      stages[site].push_back(st);
    endfunction

    function bit busy(int site);
      return stages[site].size() != 0 || c3[site].size() != 0 ||
             merge_queue[site].size() != 0;
    endfunction

    function bit quiet();
      for (int s = 0; s < SITES; s++)
        if (busy(s) || drain_pipe[s].size() != 0 || push_buffer[s].size() != 0) return 0;
      return 1;
    endfunction

    function void emit(int site, int edge_index, bit [63:0] record);
      pending_record_t p;
      p.ready_edge = edge_index + 3;
      p.record     = record;
      c3[site].push_back(p);
      site_stream[site].push_back(record);
      record_total[site]++;
      if (debug) $display("model edge %0d site %0d record %016h", edge_index, site, record);
    endfunction

    function void emit_drain(int site, int edge_index, bit [23:0] page);
      pending_drain_t d;
      d.ready_edge = edge_index + 2;
      d.site       = site;
      d.entry      = {site[1:0], 6'b0, page};
      if (debug) $display("model edge %0d site %0d drain %08h", edge_index, site, d.entry);
      drain_pipe[site].push_back(d);
    endfunction

    // ------------------------------------------------------------ compare
    function void compare(int site, stage_t st, int edge_index);
      bit [1:0] s2;
      s2 = site[1:0];
      if (st.token == TOKEN_START) begin
        open_run[site]      = 0;
        strobe_count[site]  = 0;
        previous_fail[site] = -1;
        page_open[site]     = 0;
        page_fails[site]    = 0;
        emit(site, edge_index, make_record(KIND_START, s2, 59'd0));
      end

      // the switch is decided in C2 with the count registered at this edge
      // the first mark of a run closes no page, so it never switches the mode
      if (st.mark) begin
        close_page(site, edge_index);
        if (page_open[site] && !page_mode[site] && site_records[site] > site_t1[site]) begin
          if (debug) $display("model edge %0d site %0d enters page-level mode with a run of %0d",
                              edge_index, site, open_run[site]);
          if (open_run[site] != 0)
            emit(site, edge_index, make_record(KIND_RUN, s2, {27'd0, open_run[site][31:0]}));
          open_run[site]  = 0;
          page_mode[site] = 1;
        end
        if (page_queue[site].size() != 0) begin
          page_open[site]    = 1;
          page_address[site] = page_queue[site].pop_front();
          void'(mark_edges[site].pop_front());
        end else
          page_open[site] = 0;
        page_fails[site] = 0;
      end

      if (st.strobe) begin
        bit [7:0] bits;
        longint   index;
        bits  = (st.received ^ st.expected) & st.mask;
        index = strobe_count[site];
        strobe_count[site]++;
        if (bits != 0) begin
          if (page_open[site]) page_fails[site]++;
          if (!page_mode[site]) begin
            if (open_run[site] != 0)
              emit(site, edge_index, make_record(KIND_RUN, s2, {27'd0, open_run[site][31:0]}));
            emit(site, edge_index, make_record(KIND_FAIL, s2,
                 {3'd0, bits, st.received, st.expected, 32'(index - previous_fail[site])}));
          end
          previous_fail[site] = index;
          open_run[site]      = 0;
        end else
          open_run[site]++;
      end

      if (st.token == TOKEN_STOP || st.token == TOKEN_HALT) begin
        if (!page_mode[site] && open_run[site] != 0)
          emit(site, edge_index, make_record(KIND_RUN, s2, {27'd0, open_run[site][31:0]}));
        close_page(site, edge_index);
        open_run[site]  = 0;
        page_open[site] = 0;
        if (st.token == TOKEN_STOP)
          emit(site, edge_index, make_record(KIND_STOP, s2,
               {26'd0, st.from_end, strobe_count[site][31:0]}));
        else
          emit(site, edge_index, make_record(KIND_HALT, s2,
               {27'd0, strobe_count[site][31:0]}));
      end
    endfunction

    function void close_page(int site, int edge_index);
      if (page_open[site] && page_fails[site] != 0) begin
        if (page_mode[site])
          emit(site, edge_index, make_record(KIND_PAGE, site[1:0],
               {3'd0, page_address[site], page_fails[site][31:0]}));
        emit_drain(site, edge_index, page_address[site]);
      end
    endfunction

    // ------------------------------------------------------------- clock
    // Call once per pat_clk edge, after every issue() of that edge
    function void tick(int edge_index);
      bit [3:0] requesting;
      bit       popped [SITES];
      int       count;
      edge_now = edge_index;

      // allocation from the request flags of the previous edge
      requesting = 0;
      for (int s = 0; s < SITES; s++)
        if (merge_queue[s].size() != 0) requesting[s] = 1;
      if (requesting != 0) begin
        grant_group_t g;
        count = $countones(requesting);
        if (write_count + count > LOG_RECORDS) log_full = 1;
        g.edge_index = edge_index;
        g.base       = write_count;
        g.rotate     = rotate;
        g.sites      = requesting;
        for (int s = 0; s < SITES; s++) begin
          g.records[s] = 0;
          if (requesting[s]) begin
            g.records[s] = merge_queue[s].pop_front();
            site_records[s]++;
          end
        end
        groups.push_back(g);
        for (int i = 0; i < count; i++)
          if (write_count + i < LOG_RECORDS) slot_group[write_count + i] = groups.size() - 1;
        write_count     = write_count + count;
        rotate          = (rotate + 1) % 4;
        last_grant_edge = edge_index;
      end

      // compare stages whose tap leaves at this edge
      for (int s = 0; s < SITES; s++)
        while (stages[s].size() != 0 && stages[s][0].tap_edge <= edge_index) begin
          stage_t st;
          st = stages[s].pop_front();
          compare(s, st, edge_index);
        end

      // records leave C3 for the merge queue three edges after their tap
      for (int s = 0; s < SITES; s++)
        while (c3[s].size() != 0 && c3[s][0].ready_edge <= edge_index) begin
          pending_record_t p;
          p = c3[s].pop_front();
          merge_queue[s].push_back(p.record);
          if (merge_queue[s].size() > merge_depth) queue_overflow = 1;
        end

      // FIFO write from the push buffers, lower site first
      for (int f = 0; f < 2; f++) begin
        int pick;
        pick = push_buffer[2 * f].size() != 0 ? 2 * f :
               push_buffer[2 * f + 1].size() != 0 ? 2 * f + 1 : -1;
        popped[0 + 2 * f] = 0;
        popped[1 + 2 * f] = 0;
        if (pick >= 0) begin
          pending_drain_t d;
          d = push_buffer[pick].pop_front();
          drain_stream[f].push_back(d.entry);
          drain_written[f]++;
          popped[pick] = 1;
        end
      end

      // Entries reach the push buffers two edges after their tap. One that
      // meets a buffer of two is dropped; a buffer emptied by one at the
      // same edge is counted, as that order is not specified.
      for (int s = 0; s < SITES; s++)
        while (drain_pipe[s].size() != 0 && drain_pipe[s][0].ready_edge <= edge_index) begin
          pending_drain_t d;
          d = drain_pipe[s].pop_front();
          if (push_buffer[s].size() >= 2) begin
            drain_dropped[s] = 1;
            if (debug) $display("model edge %0d site %0d drain %08h dropped", edge_index, s, d.entry);
          end else begin
            if (popped[s] && push_buffer[s].size() == 1) begin
              buffer_boundary++;
              if (debug) $display("model edge %0d site %0d drain %08h into a buffer emptied at this edge",
                                  edge_index, s, d.entry);
            end
            push_buffer[s].push_back(d);
          end
        end

      if (halt_edge < 0 && write_count > t2) halt_edge = edge_index;
      for (int f = 0; f < 2; f++) begin
        if (drain_halt_edge < 0 && drain_fill(f) > drain_t) drain_halt_edge = edge_index;
        if (drain_halt_late < 0 && drain_fill(f) - 1 > drain_t) drain_halt_late = edge_index;
      end
      record_causes(edge_index);
    endfunction

    // ------------------------------------------------------- halt causes
    // A legal T2 or DRAIN_T write, queued now and taken by settle_edge
    function void limit_write(bit drain, int value, int settle_edge);
      if (!drain && value <= T2_MAX) begin
        if (edge_now >= t2_settle_edge) begin
          t2_low  = t2_chip;
          t2_high = t2_chip;
        end
        t2_chip        = value;
        t2_low         = value < t2_low ? value : t2_low;
        t2_high        = value > t2_high ? value : t2_high;
        t2_settle_edge = settle_edge;
      end
      if (drain && value <= DRAIN_T_MAX) begin
        if (edge_now >= drain_t_settle_edge) begin
          drain_t_low  = drain_t_chip;
          drain_t_high = drain_t_chip;
        end
        drain_t_chip        = value;
        drain_t_low         = value < drain_t_low ? value : drain_t_low;
        drain_t_high        = value > drain_t_high ? value : drain_t_high;
        drain_t_settle_edge = settle_edge;
      end
    endfunction

    // A pause change moves the host side's head register, so the fills count
    // as changing until the write has arrived.
    function void pause_write(bit pause, int settle_edge);
      drain_pause = pause;
      for (int f = 0; f < 2; f++) fill_change_edge[f] = settle_edge;
    endfunction

    // Bit 0 of each pair: 0 possible, bit 1: 1 possible. The write-side
    // fill runs up to three entries below the model's count while a frame
    // drains (head register, frame, pointer synchronizer), and exactly one
    // below once a paused FIFO has settled with its head register loaded.
    function void record_causes(int edge_index);
      int       slot;
      int       low_fill;
      int       high_fill;
      bit [1:0] log_value;
      bit [1:0] drain_value;
      int       w_high;
      if (edge_index >= t2_settle_edge) begin
        t2_low  = t2_chip;
        t2_high = t2_chip;
      end
      if (edge_index >= drain_t_settle_edge) begin
        drain_t_low  = drain_t_chip;
        drain_t_high = drain_t_chip;
      end
      w_high = edge_index < clear_settle_edge && count_high > write_count ? count_high : write_count;
      log_value[1] = w_high > t2_low;
      log_value[0] = write_count <= t2_high;

      drain_value = 2'b01;
      for (int f = 0; f < 2; f++) begin
        int fill;
        fill = drain_fill(f);
        if (fill != fill_seen[f]) begin
          fill_seen[f]        = fill;
          fill_change_edge[f] = edge_index;
        end
        if (edge_index - fill_change_edge[f] < FILL_SETTLED) begin
          low_fill  = fill > 3 ? fill - 3 : 0;
          high_fill = fill;
        end else if (fill == 0) begin
          low_fill  = 0;
          high_fill = 0;
        end else if (drain_pause) begin
          low_fill  = fill - 1;
          high_fill = fill - 1;
        end else begin
          low_fill  = 0;
          high_fill = fill;
        end
        if (high_fill > drain_t_low) drain_value[1] = 1;
        if (low_fill > drain_t_high) drain_value[0] = 0;
      end

      record_history(edge_index, log_value, drain_value);
      slot = edge_index % CAUSE_HISTORY;
      cause_edge[slot]    = edge_index;
      cause_log[slot]     = log_value;
      cause_drain[slot]   = drain_value;
      history_log[slot]   = history_held[0] | history_cleared[0];
      history_drain[slot] = history_held[1] | history_cleared[1];
    endfunction

    // a history set after a cycle of its cause at 1
    function bit [1:0] history_step(bit [1:0] history, bit [1:0] cause);
      if (history == 2'b00) return 2'b00;
      return {history[1] | cause[1], history[0] & cause[0]};
    endfunction

    // Each history takes its cause of the previous edge. An edge that the
    // model did not see (model off) keeps the last cause it saw.
    function void record_history(int edge_index, bit [1:0] log_value, bit [1:0] drain_value);
      bit [1:0] at_clear;
      for (int i = 0; i < 2; i++) begin
        at_clear = cause_previous[i];
        if (i == 0 && history_with_log)
          at_clear = {history_count > t2_low, history_count <= t2_high};
        if (history_pending)
          history_cleared[i] = history_step(history_cleared[i], cause_previous[i]) |
                               (history_held[i] != 2'b00 ? at_clear : 2'b00);
        history_held[i] = history_step(history_held[i], cause_previous[i]);
      end
      if (history_pending && edge_index >= history_settle_edge) begin
        for (int i = 0; i < 2; i++) begin
          history_held[i]    = history_cleared[i];
          history_cleared[i] = 2'b00;
        end
        history_pending = 0;
      end
      cause_previous[0] = log_value;
      cause_previous[1] = drain_value;
    endfunction

    // Values that bits 6 and 7 can show to a read sampled between edges
    // first and last, as {drain, log}; an edge that the model did not see
    // allows both.
    function bit [3:0] status_causes(int first, int last);
      bit [1:0] log_seen;
      bit [1:0] drain_seen;
      log_seen   = 0;
      drain_seen = 0;
      if (first < 2 || last - first >= CAUSE_HISTORY - 4) return 4'b1111;
      for (int k = first - 2; k <= last; k++) begin
        int slot;
        slot = k % CAUSE_HISTORY;
        if (cause_edge[slot] != k) return 4'b1111;
        log_seen   |= cause_log[slot];
        drain_seen |= cause_drain[slot];
      end
      return {drain_seen, log_seen};
    endfunction

    // values that bits 16 and 17 can show to the same read, as {drain, log}
    function bit [3:0] status_history(int first, int last);
      bit [1:0] log_seen;
      bit [1:0] drain_seen;
      log_seen   = 0;
      drain_seen = 0;
      if (first < 2 || last - first >= CAUSE_HISTORY - 4) return 4'b1111;
      for (int k = first - 2; k <= last; k++) begin
        int slot;
        slot = k % CAUSE_HISTORY;
        if (cause_edge[slot] != k) return 4'b1111;
        log_seen   |= history_log[slot];
        drain_seen |= history_drain[slot];
      end
      return {drain_seen, log_seen};
    endfunction

    // ------------------------------------------------------------ log view
    function bit slot_known(int n);
      return slot_group[n] >= 0;
    endfunction

    // slots of one grant cycle go to the requesters from queue rotate on
    function bit [63:0] slot_expected(int n);
      grant_group_t g;
      int           position;
      g        = groups[slot_group[n]];
      position = n - g.base;
      for (int k = 0; k < 4; k++) begin
        int s;
        s = (g.rotate + k) % 4;
        if (g.sites[s]) begin
          if (position == 0) return g.records[s];
          position--;
        end
      end
      return 64'hDEAD_DEAD_DEAD_DEAD;
    endfunction

    function bit check_slot(int n, bit [63:0] seen);
      return slot_expected(n) == seen;
    endfunction

    function void drain_pop(int fifo_index);
      drain_popped[fifo_index]++;
    endfunction

    function int drain_fill(int fifo_index);
      return drain_written[fifo_index] - drain_popped[fifo_index];
    endfunction

    function void forget_drain();
      for (int f = 0; f < 2; f++) drain_stream[f].delete();
    endfunction
  endclass

endpackage
