// ============================================================================
// kdir_tb_sweeps.svh
// Pseudo-LRU, ECC, FIRST_FATAL and response place sweeps
// ============================================================================

  // ==========================================================================
  // Sweep steps
  // ==========================================================================

  localparam int SWEEP_SETS     = 8;
  localparam int SWEEP_BATCHES  = SETS / SWEEP_SETS;
  localparam int SWEEP_LINES    = PRIMARY + 4;
  localparam int ECC_POSITIONS  = 64;

  function bit answered(Request request);
    return request.issued != null && request.issued.responded;
  endfunction

  // Answers every request of a step before the next step starts
  task answer_all(Request requests[$]);
    foreach (requests[i])
      wait_answer(requests[i]);
  endtask

  function Request sweep_query(int port, logic [LINE_BITS-1:0] line);
    return push(port, OPCODE_QUERY, any_idle_core(line), line);
  endfunction

  task expect_place(Request request, logic [2:0] result, string label);
    wait_answer(request);
    if (request.issued.result != result)
      fail($sformatf("%s: lookup %s gave result %0d, expected %0d", label,
                     request.issued.describe(), request.issued.result, result));
  endtask

  // ==========================================================================
  // Pseudo-LRU sweep
  // ==========================================================================

  // Every set of every home slice and every spill slice. Home slice h sends
  // its victims to spill slice h XOR offset, so that each spill set takes
  // victims of one home set only. A batch holds one set of each group of 32,
  // so a write that lands in another set of the same group of pseudo-LRU
  // flops leaves a tested set constant for its whole batch, and a constant
  // tree or spill bit picks the same way twice. The batches are split
  // between two runs to keep each run short.
  task sweep_lru(int first_batch, int batches);
    logic [9:0]           disables  [SLICES];
    line_list_t           lines     [SLICES][SWEEP_SETS];
    logic [LINE_BITS-1:0] in_way    [SLICES][SWEEP_SETS][PRIMARY];
    logic [LINE_BITS-1:0] in_spill  [SLICES][SWEEP_SETS][SPILL_WAYS];
    logic [LINE_BITS-1:0] displaced [SLICES][SWEEP_SETS][SWEEP_LINES];
    logic [LINE_BITS-1:0] victim;
    logic [7:0]           bits      [SLICES][SWEEP_SETS];
    int                   older     [SLICES][SWEEP_SETS];
    Request               reads     [SLICES][SWEEP_SETS][SWEEP_LINES];
    logic [LINE_BITS-1:0] last_home  [SLICES][SWEEP_SETS];
    logic [LINE_BITS-1:0] last_spill [SLICES][SWEEP_SETS];
    int                   sent       [SLICES][SWEEP_SETS];
    Request               step[$];
    BackInval             back;
    longint               start;
    int                   offset;
    int                   way;
    int                   set;
    int                   limit;
    int                   index;
    int                   open_sets;

    offset = 1 + rand_below(SLICES - 1);
    no_disables(disables);
    configure_after_core_reset(disables, 1'b0);

    // Prompt completions keep the displacing steps short
    completion_delay = 2;

    for (int batch = first_batch; batch < first_batch + batches; batch++) begin
      for (int h = 0; h < SLICES; h++)
        for (int k = 0; k < SWEEP_SETS; k++) begin
          set               = batch + SWEEP_BATCHES * k;
          lines[h][k]       = lines_of_set(set, h, h ^ offset, SWEEP_LINES);
          bits[h][k]        = '0;
          older[h][k]       = 0;
          in_spill[h][k][0] = '0;
          in_spill[h][k][1] = '0;
          foreach (lines[h][k][i])
            displaced[h][k][i] = '0;
        end

      // Fill the ways in order, then four reads that each displace one
      // entry. Each set sends its next read once the one before is
      // answered, so the reads of different sets overlap while every set
      // sees its own reads in order.
      for (int h = 0; h < SLICES; h++)
        for (int k = 0; k < SWEEP_SETS; k++)
          sent[h][k] = 0;
      limit = (batch > first_batch) ? SWEEP_LINES - 1 : SWEEP_LINES;
      start = cycle;
      forever begin
        open_sets = 0;
        for (int h = 0; h < SLICES; h++)
          for (int k = 0; k < SWEEP_SETS; k++) begin
            index = sent[h][k];
            if (index > 0 && !answered(reads[h][k][index - 1])) begin
              open_sets++;
            end else if (index < limit) begin
              reads[h][k][index] = push((h + k) % PORTS, OPCODE_READ_SHARED,
                                        any_free_core(lines[h][k][index]), lines[h][k][index]);
              sent[h][k]++;
              open_sets++;
            end
          end
        if (open_sets == 0 && limit == SWEEP_LINES)
          break;
        if (cycle - start > 40000)
          fail($sformatf("lru sweep: reads of batch %0d not answered", batch));

        // Before the last read, a hit in the set one below, which shares the
        // pseudo-LRU group of both arrays and leaves its spill way 1 newer,
        // so a tested set must hold its bits while its neighbours are written
        if (open_sets == 0) begin
          wait_quiet();
          step.delete();
          for (int h = 0; h < SLICES; h++)
            for (int k = 0; k < SWEEP_SETS; k++) begin
              step.push_back(sweep_query((h + k + 1) % PORTS, last_home[h][k]));
              step.push_back(sweep_query((h + k + 2) % PORTS, last_spill[h][k]));
            end
          answer_all(step);
          limit = SWEEP_LINES;
        end else begin
          tick(1);
        end
      end

      // Expected home victim and spill placement
      for (int i = 0; i < SWEEP_LINES; i++) begin
        for (int h = 0; h < SLICES; h++)
          for (int k = 0; k < SWEEP_SETS; k++) begin
            if (i < PRIMARY) begin
              in_way[h][k][i] = lines[h][k][i];
              bits[h][k]      = plru_touch(bits[h][k], i);
              continue;
            end
            way                = plru_victim(bits[h][k]);
            victim             = in_way[h][k][way];
            in_way[h][k][way]  = lines[h][k][i];
            bits[h][k]         = plru_touch(bits[h][k], way);
            if (in_spill[h][k][0] == '0)
              way = 0;
            else if (in_spill[h][k][1] == '0)
              way = 1;
            else
              way = older[h][k];
            displaced[h][k][i]  = in_spill[h][k][way];
            in_spill[h][k][way] = victim;
            older[h][k]         = 1 - way;
          end
      end
      wait_quiet();

      // The two displaced spill entries left as back-invalidations
      for (int h = 0; h < SLICES; h++)
        for (int k = 0; k < SWEEP_SETS; k++)
          for (int i = PRIMARY; i < SWEEP_LINES; i++) begin
            if (displaced[h][k][i] == '0) begin
              if (reads[h][k][i].issued.caused_all.size() != 0)
                fail($sformatf("lru sweep, home %0d set %0d: %s displaced %s from a spill set with a free way",
                               h, batch + SWEEP_BATCHES * k, reads[h][k][i].issued.describe(),
                               reads[h][k][i].issued.caused_all[0].describe()));
              continue;
            end
            back = reads[h][k][i].issued.caused_line(displaced[h][k][i]);
            if (back == null || reads[h][k][i].issued.caused_all.size() != 1)
              fail($sformatf("lru sweep, home %0d set %0d: %s caused %0d back-invalidations, expected one of line 0x%08h%s",
                             h, batch + SWEEP_BATCHES * k, reads[h][k][i].issued.describe(),
                             reads[h][k][i].issued.caused_all.size(), displaced[h][k][i],
                             reads[h][k][i].issued.caused_all.size() > 0 ?
                               $sformatf(" (saw %s)", reads[h][k][i].issued.caused_all[0].describe()) : ""));
          end

      // The last two victims sit in spill
      step.delete();
      for (int h = 0; h < SLICES; h++)
        for (int k = 0; k < SWEEP_SETS; k++)
          for (int w = 0; w < SPILL_WAYS; w++)
            step.push_back(sweep_query((h + k + w) % PORTS, in_spill[h][k][w]));
      foreach (step[i])
        expect_place(step[i], RESULT_HIT_SPILL,
                     $sformatf("lru sweep, home %0d set %0d", i / (SWEEP_SETS * SPILL_WAYS),
                               batch + SWEEP_BATCHES * ((i / SPILL_WAYS) % SWEEP_SETS)));
      wait_quiet();
      for (int h = 0; h < SLICES; h++)
        for (int k = 0; k < SWEEP_SETS; k++) begin
          last_home[h][k]  = in_way[h][k][0];
          last_spill[h][k] = in_spill[h][k][1];
        end
    end
    completion_delay = 24;
    case_pass("lru_sweep");
  endtask

  // ==========================================================================
  // ECC column sweep
  // ==========================================================================

  // Single-bit errors at every position of every home and spill way, eight
  // slices at a time. A home error is written by a hit on its way, a spill
  // error by a probe that hits its spill way. Every other position is found
  // by a lookup of another line of the set, so that the corrected write-back
  // of a way other than the target is covered too.
  task sweep_ecc(int first_way, int way_count, bit with_spill);
    line_list_t           home_set   [SLICES];
    line_list_t           spill_feed [SLICES];
    logic [LINE_BITS-1:0] home_way   [SLICES][PRIMARY];
    logic [LINE_BITS-1:0] spill_way  [SLICES][SPILL_WAYS];
    logic [LINE_BITS-1:0] line;
    logic [63:0]          mask;
    logic [7:0]           bits;
    Request               step[$];
    Request               home_check [SLICES];
    Request               spill_check[SLICES];
    int                   home_index;
    int                   spill_index;
    int                   feed;
    int                   way;
    int                   spill_ways_used;
    int                   position;
    int                   slot;
    bit                   other_line;
    bit                   spill_round;
    logic [9:0]           disables [SLICES];

    // Counters start from zero
    no_disables(disables);
    configure_after_core_reset(disables, 1'b0);

    home_index  = fresh_set();
    spill_index = fresh_set();
    for (int s = 0; s < SLICES; s++) begin
      home_set[s]   = lines_of_set(home_index, s, -1, PRIMARY);
      spill_feed[s] = lines_of_set(spill_index, s, (s + 1) % SLICES, PRIMARY + SPILL_WAYS);
      foreach (home_set[s][i])
        error_lines[home_set[s][i]] = 1'b1;
      foreach (spill_feed[s][i])
        error_lines[spill_feed[s][i]] = 1'b1;
    end

    // One full home set in each slice, and two victims in the next slice's spill set
    for (int i = 0; i < PRIMARY + SPILL_WAYS; i++) begin
      step.delete();
      for (int s = 0; s < SLICES; s++) begin
        if (i < PRIMARY) begin
          home_way[s][i] = home_set[s][i];
          step.push_back(push(s % PORTS, OPCODE_READ_SHARED, any_free_core(home_set[s][i]),
                              home_set[s][i]));
        end
        step.push_back(push((s + 1) % PORTS, OPCODE_READ_SHARED, any_free_core(spill_feed[s][i]),
                            spill_feed[s][i]));
      end
      answer_all(step);
    end
    wait_quiet();
    bits = '0;
    for (int i = 0; i < PRIMARY; i++)
      bits = plru_touch(bits, i);
    for (int w = 0; w < SPILL_WAYS; w++) begin
      way  = plru_victim(bits);
      bits = plru_touch(bits, way);
      for (int s = 0; s < SLICES; s++)
        spill_way[(s + 1) % SLICES][w] = spill_feed[s][way];
    end

    // Slice s takes positions s, s+8, ... in every way of the range; spill
    // ways ride along in the first two rounds of each position
    for (int round = 0; round < way_count * ECC_POSITIONS / SLICES; round++) begin
      slot        = round % way_count;
      way         = first_way + slot;
      other_line  = (round / way_count) % 2;
      spill_round = with_spill && slot < SPILL_WAYS;
      for (int s = 0; s < SLICES; s++) begin
        position = s + SLICES * (round / way_count);
        mask     = 64'd1 << position;
        if (slot == 0) begin
          void'(ring_post(1'b1, node_of_slice(s), 4, mask[31:0], 0, '0));
          void'(ring_post(1'b1, node_of_slice(s), 5, mask[63:32], 0, '0));
        end
        void'(ring_post(1'b1, node_of_slice(s), 6, spill_round ? 32'd3 : 32'd1, 0, '0));
      end
      ring_settle();

      // Home error written by a hit on its way
      step.delete();
      for (int s = 0; s < SLICES; s++)
        step.push_back(sweep_query(s % PORTS, home_way[s][way]));
      foreach (step[s])
        expect_flags(step[s], 1'b0, 1'b0, "ecc sweep, home write");

      // Home error found, spill error written by a probe hit
      step.delete();
      for (int s = 0; s < SLICES; s++) begin
        line = other_line ? home_way[s][(way + 1) % PRIMARY] : home_way[s][way];
        home_check[s] = sweep_query(s % PORTS, line);
        if (spill_round)
          step.push_back(sweep_query((s + 2) % PORTS, spill_way[s][slot]));
      end
      for (int s = 0; s < SLICES; s++) begin
        expect_flags(home_check[s], 1'b1, 1'b0,
                     $sformatf("ecc sweep, home way %0d bit %0d", way,
                               s + SLICES * (round / way_count)));
        expect_place(home_check[s], RESULT_HIT_HOME, "ecc sweep, home");
        expected_corrected[s]++;
      end
      foreach (step[s]) begin
        expect_flags(step[s], 1'b0, 1'b0, "ecc sweep, spill write");
        expect_place(step[s], RESULT_HIT_SPILL, "ecc sweep, spill write");
      end

      // Home entry read again after its corrected write-back; spill error found
      step.delete();
      for (int s = 0; s < SLICES; s++) begin
        step.push_back(sweep_query(s % PORTS, home_way[s][way]));
        if (spill_round) begin
          line = other_line ? spill_way[s][1 - slot] : spill_way[s][slot];
          spill_check[s] = sweep_query((s + 2) % PORTS, line);
        end
      end
      foreach (step[s])
        expect_flags(step[s], 1'b0, 1'b0,
                     $sformatf("ecc sweep, home way %0d bit %0d read again", way,
                               s + SLICES * (round / way_count)));
      if (spill_round) begin
        for (int s = 0; s < SLICES; s++) begin
          expect_flags(spill_check[s], 1'b1, 1'b0,
                       $sformatf("ecc sweep, spill way %0d bit %0d", slot,
                                 s + SLICES * (round / way_count)));
          expect_place(spill_check[s], RESULT_HIT_SPILL, "ecc sweep, spill");
          expected_corrected[s]++;
        end

        // Spill entry read again
        step.delete();
        for (int s = 0; s < SLICES; s++)
          step.push_back(sweep_query((s + 2) % PORTS, spill_way[s][slot]));
        foreach (step[s])
          expect_flags(step[s], 1'b0, 1'b0,
                       $sformatf("ecc sweep, spill way %0d bit %0d read again", slot,
                                 s + SLICES * (round / way_count)));
      end

      // The flags show that each arm was used
      for (int s = 0; s < SLICES; s++)
        ring_inject_control[s] = '0;
    end
    wait_quiet();
    check_slices('1);
    case_pass("ecc_sweep");
  endtask

  // ==========================================================================
  // Ring steps for every slice at once
  // ==========================================================================

  // INJECT_LOW and INJECT_HIGH of every slice, then the arm bits of the
  // chosen slices
  task arm_slices(bit [SLICES-1:0] chosen, bit spill_engine, logic [63:0] mask, bit new_mask);
    for (int s = 0; s < SLICES; s++) begin
      if (new_mask) begin
        void'(ring_post(1'b1, node_of_slice(s), 4, mask[31:0], 0, '0));
        void'(ring_post(1'b1, node_of_slice(s), 5, mask[63:32], 0, '0));
      end
      if (chosen[s])
        void'(ring_post(1'b1, node_of_slice(s), 6, spill_engine ? 32'd2 : 32'd1, 0, '0));
    end
    ring_settle();
    for (int s = 0; s < SLICES; s++)
      if (chosen[s])
        inject_control_known[s] = 1'b0;
  endtask

  // Arm bits read back clear, then both counters of the chosen slices
  task check_slices(bit [SLICES-1:0] chosen);
    RingOp ops[$];
    wait_snapshot_age();
    for (int s = 0; s < SLICES; s++)
      if (chosen[s]) begin
        ops.push_back(ring_post(1'b0, node_of_slice(s), 6, rand32(), 1, '0));
        ops.push_back(ring_post(1'b0, node_of_slice(s), 1, rand32(), 1, expected_corrected[s]));
        ops.push_back(ring_post(1'b0, node_of_slice(s), 2, rand32(), 1, expected_fatal[s]));
      end
    ring_wait_all(ops);
    for (int s = 0; s < SLICES; s++)
      if (chosen[s]) begin
        ring_inject_control[s]  = '0;
        inject_control_known[s] = 1'b1;
      end
  endtask

  // ==========================================================================
  // FIRST_FATAL of each spill way
  // ==========================================================================

  // Every slice at once, spill slice s fed by home slice s XOR offset. A core
  // reset first, because FIRST_FATAL keeps only the first error.
  task fatal_spill_way(int way);
    logic [9:0]           disables [SLICES];
    line_list_t           list     [SLICES];
    logic [LINE_BITS-1:0] target   [SLICES];
    logic [7:0]           bits;
    Request               step[$];
    Request               reads[SLICES];
    RingOp                ops[$];
    int                   offset;
    int                   set;
    int                   victim;

    no_disables(disables);
    configure_after_core_reset(disables, 1'b0);
    offset = 1 + rand_below(SLICES - 1);
    set    = fresh_set();
    for (int s = 0; s < SLICES; s++) begin
      list[s] = lines_of_set(set, s ^ offset, s, PRIMARY + way + 1);
      foreach (list[s][i])
        error_lines[list[s][i]] = 1'b1;
    end
    bits = '0;
    for (int i = 0; i < PRIMARY + way + 1; i++) begin
      step.delete();
      for (int s = 0; s < SLICES; s++)
        step.push_back(push(s % PORTS, OPCODE_READ_SHARED, any_free_core(list[s][i]), list[s][i]));
      answer_all(step);
      if (i < PRIMARY) begin
        bits = plru_touch(bits, i);
      end else begin
        victim = plru_victim(bits);
        bits   = plru_touch(bits, victim);
      end
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      target[s] = list[s][victim];
    check_status(1'b0);

    // Two bits flipped by a probe hit, found by the next one
    arm_slices('1, 1'b1, (64'd1 << (9 + way)) | (64'd1 << (50 - way)), 1'b1);
    step.delete();
    for (int s = 0; s < SLICES; s++)
      step.push_back(sweep_query((s + 1) % PORTS, target[s]));
    foreach (step[s]) begin
      expect_flags(step[s], 1'b0, 1'b0, "spill fatal write");
      expect_place(step[s], RESULT_HIT_SPILL, "spill fatal write");
    end
    for (int s = 0; s < SLICES; s++) begin
      reads[s] = make_request(OPCODE_QUERY, any_idle_core(target[s]), target[s]);
      reads[s].lost_before = 1'b1;
      pending[(s + 2) % PORTS].push_back(reads[s]);
    end
    for (int s = 0; s < SLICES; s++) begin
      expect_flags(reads[s], 1'b0, 1'b1, "spill fatal read");
      expect_place(reads[s], RESULT_MISS, "spill fatal read");
      expected_fatal[s]++;
    end
    wait_quiet();
    check_slices('1);
    for (int s = 0; s < SLICES; s++)
      ops.push_back(ring_post(1'b0, node_of_slice(s), 3, rand32(), 1,
                              32'h8000_1000 | (32'(way) << 8) | 32'(set[7:0])));
    foreach (ops[i])
      ring_wait(ops[i]);
    check_status(1'b1);
    case_pass($sformatf("first_fatal_spill_way%0d", way));
  endtask

  // ==========================================================================
  // Corrected flag through every response place
  // ==========================================================================

  // A query of an absent line reads a home set that holds a single-bit
  // error, so its miss answer carries the flag found at home. Each port in
  // turn holds back its response credits, so that up to eleven earlier
  // lookups wait inside the block when the flagged one arrives.
  task sweep_corrected_places();
    logic [LINE_BITS-1:0] present [SLICES];
    line_list_t           used    [SLICES];
    line_list_t           fresh;
    line_list_t           filler;
    Request               flagged [$];
    Request               step[$];
    bit [SLICES-1:0]      chosen;
    longint               start;
    int                   set;
    int                   waiting;
    int                   count;

    set    = fresh_set();
    filler = lines_of_set(fresh_set(), rand_below(SLICES), -1, 2 * RSP_CREDITS);
    for (int s = 0; s < SLICES; s++) begin
      present[s] = find_line(set, s, -1);
      used[s].push_back(present[s]);
      error_lines[present[s]] = 1'b1;
      read_in(present[s], s % PORTS, any_free_core(present[s]));
    end
    wait_quiet();

    for (int port = 0; port < PORTS; port++)
      for (int round = 0; round < 2; round++) begin
        waiting = round * RSP_CREDITS;
        count   = (round == 0) ? SLICES : REQ_CREDITS - RSP_CREDITS;
        chosen  = '0;
        for (int s = 0; s < count; s++)
          chosen[(s + port) % SLICES] = 1'b1;
        arm_slices(chosen, 1'b0, 64'd1 << 40, port == 0 && round == 0);

        // The error is written back by a hit
        step.delete();
        for (int s = 0; s < SLICES; s++)
          if (chosen[s])
            step.push_back(sweep_query(s % PORTS, present[s]));
        foreach (step[i])
          expect_flags(step[i], 1'b0, 1'b0, "corrected place sweep, write");

        // Eight answers fill the stop's buffer, the rest wait in the block
        drain_enable[port] = 1'b0;
        for (int i = 0; i < RSP_CREDITS; i++)
          void'(sweep_query(port, filler[i]));
        start = cycle;
        while (block_rsp_credits[port] != 0) begin
          if (cycle - start > 2000)
            fail("bench: corrected place sweep could not use up the response credits");
          tick(1);
        end
        for (int i = 0; i < waiting; i++)
          void'(sweep_query(port, filler[RSP_CREDITS + i]));
        flagged.delete();
        for (int s = 0; s < SLICES; s++)
          if (chosen[s]) begin
            fresh = new_lines(set, s, -1, 1, used[s]);
            used[s].push_back(fresh[0]);
            error_lines[fresh[0]] = 1'b1;
            flagged.push_back(sweep_query(port, fresh[0]));
          end
        start = cycle;
        while (pending[port].size() != 0) begin
          if (cycle - start > 2000)
            fail("bench: corrected place sweep could not fill the response places");
          tick(1);
        end
        tick(60);
        drain_enable[port] = 1'b1;
        foreach (flagged[i]) begin
          expect_flags(flagged[i], 1'b1, 1'b0,
                       $sformatf("corrected place sweep, port %0d, %0d lookups ahead", port,
                                 waiting + i));
          expect_place(flagged[i], RESULT_MISS, "corrected place sweep");
        end
        for (int s = 0; s < SLICES; s++)
          if (chosen[s])
            expected_corrected[s]++;
        wait_quiet();
      end
    check_slices('1);
    case_pass("corrected_place_sweep");
  endtask
