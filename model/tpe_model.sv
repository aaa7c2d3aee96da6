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
      buffer_boundary = 0;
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
    endfunction

    function void clear_log();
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
