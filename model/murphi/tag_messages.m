-- Tag engine message model

const
  DIES: 2;
  TAGS: 3;
  PAGES: 2;
  CWS: 2;
  EPOCHS: 2;
  GENS: 2;
  ERASES0: 1;
  READS0: 2;
  READS1: 1;
  DESCQ: 2;
  EVENTQ: 4;
  DATAQ: 3;
  FLASH_RESETS: 1;
  CORE_RESETS: 1;
  POWER_FAILS: 1;
  LATE_LIMIT: 1;
  LENT_MAX: 1;

type
  die_t: 0..DIES-1;
  tag_t: 0..TAGS-1;
  tagcount_t: 0..TAGS;
  page_t: 0..PAGES-1;
  pagecount_t: 0..PAGES;
  cw_t: 0..CWS-1;
  cwcount_t: 0..CWS;
  epoch_t: 0..EPOCHS-1;
  gen_t: 0..GENS-1;
  readcount_t: 0..2;
  era_t: 0..2;

  op_t: enum { PROGRAM, FLUSH, READ, ERASE, RESET };
  kind_t: enum { DATA_DONE, OP_DONE, PREEMPTED, ABORT_EVENT };
  result_t: enum { OK, FAIL, ABORTED };
  cell_kind_t: enum { ERASED, WRITTEN, GARBLED };
  context_state_t: enum { FREE, QUEUED, ACTIVE, CHAIN, WAITDATA, DONE };
  reference_state_t: enum { NONE, PENDING, GOOD, BAD };
  step_t: enum { IDLE, TRANSFER, WAIT_ARRAY, READING, WAIT_FLUSH, WAIT_ERASE, WAIT_RESET };

  cell_t: record
    kind: cell_kind_t;
    gen: gen_t;
  end;

  descriptor_t: record
    op: op_t;
    die: die_t;
    tag: tag_t;
    epoch: epoch_t;
    page: page_t;
    gen: gen_t;
    first: cw_t;
    era: era_t;
  end;

  event_t: record
    kind: kind_t;
    die: die_t;
    tag: tag_t;
    epoch: epoch_t;
    fail: boolean;
    failc: boolean;
    next: cw_t;
    era: era_t;
    op: op_t;
  end;

  data_t: record
    die: die_t;
    tag: tag_t;
    cw: cw_t;
    value: cell_t;
    era: era_t;
  end;

  context_t: record
    state: context_state_t;
    op: op_t;
    page: page_t;
    gen: gen_t;
    first: cw_t;
    received: cwcount_t;
    programs_ahead: tagcount_t;
    erases_ahead: tagcount_t;
    result: result_t;
    slot_freed: boolean;
  end;

  die_engine_t: record
    epoch: epoch_t;
    busy: boolean;
    active_op: op_t;
    active_tag: tag_t;
    data_done: boolean;
    chain: boolean;
    chain_tag: tag_t;
    need_reset: boolean;
    preempt: boolean;
    late: boolean;
    expired: boolean;
    flush_read: boolean;
    read_next: boolean;
    read_open: boolean;
    read_tag: tag_t;
    program_queue: array[tag_t] of tag_t;
    program_count: tagcount_t;
    other_queue: array[tag_t] of tag_t;
    other_count: tagcount_t;
    context: array[tag_t] of context_t;
  end;

  die_flash_t: record
    step: step_t;
    current: descriptor_t;
    cw: cw_t;
    array_busy: boolean;
    array_op: op_t;
    array_page: page_t;
    array_gen: gen_t;
    last_fail: boolean;
    failc: boolean;
    preempt_seen: boolean;
    must_reset: boolean;
    cells: array[page_t] of cell_t;
  end;

  reference_t: record
    state: reference_state_t;
  end;

  writer_t: record
    page: pagecount_t;
    gen: gen_t;
    erases_left: 0..1;
    need_erase: boolean;
    dead: boolean;
  end;

  reader_t: record
    busy: boolean;
    page: page_t;
    gen: gen_t;
    got: array[cw_t] of boolean;
    gap_seen: boolean;
    reads_left: readcount_t;
  end;

var
  engine: array[die_t] of die_engine_t;
  flash: array[die_t] of die_flash_t;
  desc_queue: array[0..DESCQ-1] of descriptor_t;
  desc_count: 0..DESCQ;
  event_queue: array[0..EVENTQ-1] of event_t;
  event_count: 0..EVENTQ;
  data_queue: array[0..DATAQ-1] of data_t;
  data_count: 0..DATAQ;
  reference: array[die_t] of array[gen_t] of array[page_t] of reference_t;
  writer: array[die_t] of writer_t;
  reader: array[die_t] of reader_t;
  era: era_t;
  flash_reset_pending: boolean;
  flash_resets_left: 0..1;
  core_resets_left: 0..1;
  power_fails_left: 0..1;
  draining: boolean;
  pf_quiesce: boolean;
  late_count: 0..DIES;
  lent: 0..LENT_MAX;

-- Queue helpers

procedure push_event(kind: kind_t; d: die_t; fail: boolean; failc: boolean; next: cw_t);
begin
  assert event_count < EVENTQ "event queue overflow";
  alias e: event_queue[event_count] do
    e.kind := kind;
    e.die := d;
    e.tag := flash[d].current.tag;
    e.epoch := flash[d].current.epoch;
    e.fail := fail;
    e.failc := failc;
    if kind = PREEMPTED then e.next := next; else undefine e.next; endif;
    e.era := flash[d].current.era;
    e.op := flash[d].current.op;
  endalias;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i: 0..EVENTQ-2 do
    if i + 1 < event_count then event_queue[i] := event_queue[i+1]; endif;
  endfor;
  undefine event_queue[event_count-1];
  event_count := event_count - 1;
end;

procedure pop_data();
begin
  for i: 0..DATAQ-2 do
    if i + 1 < data_count then data_queue[i] := data_queue[i+1]; endif;
  endfor;
  undefine data_queue[data_count-1];
  data_count := data_count - 1;
end;

procedure pop_desc();
begin
  for i: 0..DESCQ-2 do
    if i + 1 < desc_count then desc_queue[i] := desc_queue[i+1]; endif;
  endfor;
  undefine desc_queue[desc_count-1];
  desc_count := desc_count - 1;
end;

procedure clear_context(var c: context_t);
begin
  undefine c;
  c.state := FREE;
end;

function owner_of(t: tag_t): 0..1;
begin
  if t = 2 then return 1; else return 0; endif;
end;

-- Engine helpers

procedure next_epoch(d: die_t);
begin
  engine[d].epoch := (engine[d].epoch + 1) % EPOCHS;
end;

-- Release a PROGRAM's unit slot to the striper
procedure release_slot(d: die_t; t: tag_t);
begin
  assert engine[d].context[t].op = PROGRAM "slot release for an op without a slot";
  assert !engine[d].context[t].slot_freed "slot released twice";
  engine[d].context[t].slot_freed := true;
end;

procedure make_late(d: die_t);
begin
  assert !engine[d].late "late die made late again";
  assert late_count + lent < LATE_LIMIT "late unit beyond the budget";
  engine[d].late := true;
  engine[d].expired := false;
  late_count := late_count + 1;
end;

procedure end_late(d: die_t);
begin
  if engine[d].late then
    late_count := late_count - 1;
  endif;
  engine[d].late := false;
  engine[d].expired := false;
end;

function reading(d: die_t): boolean;
begin
  return engine[d].busy & engine[d].active_op = READ;
end;

function flushing_for_read(d: die_t): boolean;
begin
  return engine[d].busy & engine[d].active_op = FLUSH & engine[d].flush_read;
end;

function read_waits(d: die_t): boolean;
begin
  return engine[d].other_count > 0 & engine[d].context[engine[d].other_queue[0]].op = READ;
end;

procedure issue(d: die_t; op: op_t; t: tag_t);
var desc: descriptor_t;
begin
  assert desc_count < DESCQ "descriptor queue overflow";
  next_epoch(d);
  undefine desc;
  desc.op := op;
  desc.die := d;
  desc.tag := t;
  desc.epoch := engine[d].epoch;
  desc.era := era;
  if op = PROGRAM | op = READ then
    desc.page := engine[d].context[t].page;
    desc.gen := engine[d].context[t].gen;
  endif;
  if op = READ then
    desc.first := engine[d].context[t].first;
  endif;
  desc_queue[desc_count] := desc;
  desc_count := desc_count + 1;
  engine[d].busy := true;
  engine[d].active_op := op;
  engine[d].active_tag := t;
  engine[d].data_done := false;
  -- A FLUSH that ends the chain for a waiting READ may be stopped by preempt
  engine[d].flush_read := op = FLUSH & read_waits(d) & !pf_quiesce;
  engine[d].read_next := false;
end;

procedure finish(d: die_t; t: tag_t; r: result_t);
begin
  alias c: engine[d].context[t] do
    c.result := r;
    c.state := DONE;
    if c.op = PROGRAM then
      if r = OK then
        reference[d][c.gen][c.page].state := GOOD;
      else
        reference[d][c.gen][c.page].state := BAD;
      endif;
    endif;
    undefine c.first;
    undefine c.received;
    undefine c.programs_ahead;
    undefine c.erases_ahead;
  endalias;
end;

-- Resolve the oldest program and release waiters
procedure program_ended(d: die_t; t: tag_t; r: result_t);
begin
  finish(d, t, r);
  for i: tag_t do
    if i < engine[d].other_count then
      alias c: engine[d].context[engine[d].other_queue[i]] do
        if c.programs_ahead > 0 then c.programs_ahead := c.programs_ahead - 1; endif;
      endalias;
    endif;
  endfor;
end;

procedure program_resolved(d: die_t; t: tag_t; fail: boolean);
begin
  if fail then program_ended(d, t, FAIL); else program_ended(d, t, OK); endif;
end;

procedure erase_resolved(d: die_t);
begin
  for i: tag_t do
    if i < engine[d].program_count then
      alias c: engine[d].context[engine[d].program_queue[i]] do
        if c.erases_ahead > 0 then c.erases_ahead := c.erases_ahead - 1; endif;
      endalias;
    endif;
  endfor;
end;

-- A PROGRAM that waited for an aborted ERASE would write a pair of unknown state
procedure abort_after_erase(d: die_t);
var kept: tagcount_t;
begin
  kept := 0;
  for i: tag_t do
    if i < engine[d].program_count then
      alias t: engine[d].program_queue[i] do
        if engine[d].context[t].erases_ahead > 0 then
          release_slot(d, t);
          finish(d, t, ABORTED);
        else
          engine[d].program_queue[kept] := t;
          kept := kept + 1;
        endif;
      endalias;
    endif;
  endfor;
  for i: tag_t do
    if i >= kept then undefine engine[d].program_queue[i]; endif;
  endfor;
  engine[d].program_count := kept;
end;

procedure pop_program_queue(d: die_t);
begin
  for i: 0..TAGS-2 do
    if i + 1 < engine[d].program_count then engine[d].program_queue[i] := engine[d].program_queue[i+1]; endif;
  endfor;
  undefine engine[d].program_queue[engine[d].program_count-1];
  engine[d].program_count := engine[d].program_count - 1;
end;

procedure pop_other_queue(d: die_t);
begin
  for i: 0..TAGS-2 do
    if i + 1 < engine[d].other_count then engine[d].other_queue[i] := engine[d].other_queue[i+1]; endif;
  endfor;
  undefine engine[d].other_queue[engine[d].other_count-1];
  engine[d].other_count := engine[d].other_count - 1;
end;

function unresolved_programs(d: die_t): tagcount_t;
var n: tagcount_t;
begin
  n := 0;
  for t: tag_t do
    if engine[d].context[t].state != FREE & engine[d].context[t].state != DONE
       & engine[d].context[t].op = PROGRAM then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pending_erases(d: die_t): tagcount_t;
var n: tagcount_t;
begin
  n := 0;
  for t: tag_t do
    if engine[d].context[t].state != FREE & engine[d].context[t].state != DONE
       & engine[d].context[t].op = ERASE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function program_ready(d: die_t): boolean;
begin
  return engine[d].program_count > 0
       & engine[d].context[engine[d].program_queue[0]].erases_ahead = 0;
end;

-- A later program can hold the array, so a read or erase also waits for the chain to end
function other_ready(d: die_t): boolean;
begin
  return engine[d].other_count > 0 & !engine[d].chain
       & engine[d].context[engine[d].other_queue[0]].programs_ahead = 0;
end;

-- A late die is preempted at its deadline, any other reading die as soon as a PROGRAM is ready
function want_preempt(d: die_t): boolean;
begin
  return engine[d].busy
       & ((engine[d].active_op = READ
           & (pf_quiesce | (program_ready(d) & (!engine[d].late | engine[d].expired))))
          | (engine[d].active_op = ERASE & pf_quiesce)
          | (engine[d].active_op = FLUSH & engine[d].flush_read & !pf_quiesce
             & program_ready(d) & (!engine[d].late | engine[d].expired)));
end;

procedure submit(d: die_t; t: tag_t; op: op_t; p: page_t; g: gen_t);
begin
  alias c: engine[d].context[t] do
    assert c.state = FREE "submission to a busy tag";
    undefine c;
    c.state := QUEUED;
    c.op := op;
    c.result := OK;
    if op = PROGRAM then
      c.page := p;
      c.gen := g;
      c.erases_ahead := pending_erases(d);
      c.slot_freed := false;
      engine[d].program_queue[engine[d].program_count] := t;
      engine[d].program_count := engine[d].program_count + 1;
      -- A PROGRAM held by an ERASE is not due, and a late die keeps its first deadline
      if (reading(d) | flushing_for_read(d)) & c.erases_ahead = 0 & !engine[d].late
         & late_count + lent < LATE_LIMIT then
        make_late(d);
        -- The READ goes first if the FLUSH ends before the deadline
        if flushing_for_read(d) then engine[d].read_next := true; endif;
      endif;
    else
      if op = READ then
        c.page := p;
        c.gen := g;
        c.first := 0;
        c.received := 0;
      endif;
      c.programs_ahead := unresolved_programs(d);
      engine[d].other_queue[engine[d].other_count] := t;
      engine[d].other_count := engine[d].other_count + 1;
    endif;
  endalias;
end;

-- Abort every outstanding op of a die
procedure abort_die(d: die_t);
begin
  -- The OP_DONE of a PROGRAM on the bus can carry the chained program's FAILC, and the reset loses it
  if engine[d].chain & engine[d].busy & engine[d].active_op = PROGRAM then
    finish(d, engine[d].chain_tag, ABORTED);
    engine[d].chain := false;
    undefine engine[d].chain_tag;
  endif;
  for t: tag_t do
    alias c: engine[d].context[t] do
      if c.state = QUEUED | c.state = ACTIVE | c.state = WAITDATA then
        if c.op = PROGRAM & (c.state = QUEUED | !engine[d].data_done) then
          release_slot(d, t);
        endif;
        finish(d, t, ABORTED);
      endif;
    endalias;
  endfor;
  undefine engine[d].program_queue;
  undefine engine[d].other_queue;
  engine[d].program_count := 0;
  engine[d].other_count := 0;
  engine[d].busy := false;
  undefine engine[d].active_op;
  undefine engine[d].active_tag;
  engine[d].data_done := false;
  engine[d].need_reset := true;
  engine[d].preempt := false;
  engine[d].flush_read := false;
  engine[d].read_next := false;
  end_late(d);
  engine[d].read_open := false;
  undefine engine[d].read_tag;
end;

-- Flash side helpers

procedure start_array(d: die_t; op: op_t);
begin
  flash[d].array_busy := true;
  flash[d].array_op := op;
  if op = PROGRAM then
    flash[d].array_page := flash[d].current.page;
    flash[d].array_gen := flash[d].current.gen;
  else
    undefine flash[d].array_page;
    undefine flash[d].array_gen;
  endif;
end;

procedure channel_done(d: die_t);
begin
  flash[d].step := IDLE;
  undefine flash[d].current;
  undefine flash[d].cw;
end;

procedure flash_side_reset();
begin
  for d: die_t do
    channel_done(d);
    flash[d].preempt_seen := false;
    flash[d].must_reset := true;
  endfor;
  undefine desc_queue;
  desc_count := 0;
  undefine event_queue;
  event_count := 0;
  undefine data_queue;
  data_count := 0;
end;

-- Start state

startstate
begin
  for d: die_t do
    undefine engine[d];
    engine[d].epoch := 0;
    engine[d].busy := false;
    engine[d].data_done := false;
    engine[d].chain := false;
    engine[d].need_reset := false;
    engine[d].preempt := false;
    engine[d].late := false;
    engine[d].expired := false;
    engine[d].flush_read := false;
    engine[d].read_next := false;
    engine[d].read_open := false;
    engine[d].program_count := 0;
    engine[d].other_count := 0;
    for t: tag_t do clear_context(engine[d].context[t]); endfor;

    undefine flash[d];
    flash[d].step := IDLE;
    flash[d].array_busy := false;
    flash[d].last_fail := false;
    flash[d].failc := false;
    flash[d].preempt_seen := false;
    flash[d].must_reset := false;
    for p: page_t do
      flash[d].cells[p].kind := ERASED;
      undefine flash[d].cells[p].gen;
    endfor;

    for g: gen_t do for p: page_t do reference[d][g][p].state := NONE; endfor; endfor;
    -- Die 1 only shares the channel: one program, one read, no erase
    if d = 0 then writer[d].page := 0; else writer[d].page := PAGES - 1; endif;
    writer[d].gen := 0;
    if d = 0 then writer[d].erases_left := ERASES0; else writer[d].erases_left := 0; endif;
    writer[d].need_erase := false;
    writer[d].dead := false;
    undefine reader[d];
    reader[d].busy := false;
    if d = 0 then reader[d].reads_left := READS0; else reader[d].reads_left := READS1; endif;
  endfor;
  undefine desc_queue;
  desc_count := 0;
  undefine event_queue;
  event_count := 0;
  undefine data_queue;
  data_count := 0;
  era := 0;
  flash_reset_pending := false;
  flash_resets_left := FLASH_RESETS;
  core_resets_left := CORE_RESETS;
  power_fails_left := POWER_FAILS;
  draining := false;
  pf_quiesce := false;
  late_count := 0;
  lent := 0;
end;

-- Owners

ruleset d: die_t; t: 0..1 do
  -- An owner does not build on an ERASE that it has not seen end after a flash reset
  rule "writer submits PROGRAM"
    !writer[d].dead & !writer[d].need_erase & writer[d].page < PAGES
    & engine[d].context[t].state = FREE & !flash_reset_pending & !pf_quiesce
    & !(exists u: 0..1 do engine[d].context[u].state = DONE & engine[d].context[u].op = ERASE
          & engine[d].context[u].result = ABORTED endexists)
  ==>
  begin
    reference[d][writer[d].gen][writer[d].page].state := PENDING;
    submit(d, t, PROGRAM, writer[d].page, writer[d].gen);
    writer[d].page := writer[d].page + 1;
  end;

  rule "writer submits ERASE"
    !writer[d].dead & writer[d].erases_left > 0
    & (writer[d].page = PAGES | writer[d].need_erase)
    & writer[d].gen < GENS-1
    & engine[d].context[t].state = FREE & !flash_reset_pending & !pf_quiesce
  ==>
  var unused: page_t;
  begin
    undefine unused;
    submit(d, t, ERASE, unused, writer[d].gen);
    writer[d].erases_left := writer[d].erases_left - 1;
    writer[d].gen := writer[d].gen + 1;
    writer[d].page := 0;
    writer[d].need_erase := false;
  end;

  rule "writer retires"
    engine[d].context[t].state = DONE
  ==>
  begin
    alias c: engine[d].context[t] do
      if c.op = PROGRAM then
        assert c.slot_freed "PROGRAM ended without releasing its slot";
      endif;
      if c.op = ERASE & c.result = ABORTED then
        writer[d].dead := true;
      endif;
      clear_context(c);
    endalias;
  end;
endruleset;

ruleset d: die_t; p: page_t do
  rule "reader submits READ"
    !reader[d].busy & reader[d].reads_left > 0
    & (reference[d][writer[d].gen][p].state = PENDING
       | reference[d][writer[d].gen][p].state = GOOD)
    & engine[d].context[2].state = FREE & !flash_reset_pending
  ==>
  begin
    reader[d].busy := true;
    reader[d].page := p;
    reader[d].gen := writer[d].gen;
    for c: cw_t do reader[d].got[c] := false; endfor;
    reader[d].gap_seen := false;
    reader[d].reads_left := reader[d].reads_left - 1;
    submit(d, 2, READ, p, writer[d].gen);
  end;
endruleset;

ruleset d: die_t do
  rule "reader retires"
    engine[d].context[2].state = DONE
  ==>
  begin
    assert reader[d].busy "completion for an idle reader";
    if engine[d].context[2].result = OK then
      for c: cw_t do
        assert reader[d].got[c] "READ completed before its data";
      endfor;
      if reader[d].gap_seen then
        assert reference[d][reader[d].gen][reader[d].page].state = BAD
          "read returned a gap that was never reported";
      endif;
    endif;
    reader[d].busy := false;
    undefine reader[d].page;
    undefine reader[d].gen;
    undefine reader[d].got;
    reader[d].gap_seen := false;
    clear_context(engine[d].context[2]);
  end;
endruleset;

-- Engine issue

ruleset d: die_t do
  rule "engine issues RESET"
    engine[d].need_reset & !engine[d].busy & !flash_reset_pending & desc_count < DESCQ
  ==>
  begin
    issue(d, RESET, 0);
  end;

  rule "engine issues PROGRAM"
    !engine[d].need_reset & !engine[d].busy & !draining & !flash_reset_pending
    & desc_count < DESCQ & program_ready(d)
  ==>
  var t: tag_t;
  begin
    t := engine[d].program_queue[0];
    pop_program_queue(d);
    engine[d].context[t].state := ACTIVE;
    end_late(d);
    issue(d, PROGRAM, t);
  end;

  -- The read window is a free choice of the checker, so a deferred READ is a rule not yet fired
  rule "engine issues READ or ERASE"
    !engine[d].need_reset & !engine[d].busy & !draining & !flash_reset_pending
    & desc_count < DESCQ & !program_ready(d) & other_ready(d) & !pf_quiesce
  ==>
  var t: tag_t;
  begin
    t := engine[d].other_queue[0];
    engine[d].context[t].state := ACTIVE;
    if engine[d].context[t].op = READ then
      engine[d].read_open := true;
      engine[d].read_tag := t;
      issue(d, READ, t);
    else
      issue(d, ERASE, t);
    endif;
  end;

  -- Every PROGRAM still queued was accepted after the READ, because the READ's stamp has passed
  rule "engine issues READ ahead of PROGRAM"
    !engine[d].need_reset & !engine[d].busy & !draining & !flash_reset_pending
    & desc_count < DESCQ & program_ready(d) & other_ready(d) & !pf_quiesce
    & engine[d].context[engine[d].other_queue[0]].op = READ
    & !engine[d].late & late_count + lent < LATE_LIMIT
  ==>
  var t: tag_t;
  begin
    t := engine[d].other_queue[0];
    engine[d].context[t].state := ACTIVE;
    engine[d].read_open := true;
    engine[d].read_tag := t;
    make_late(d);
    issue(d, READ, t);
  end;

  -- Under pf_quiesce a queued ERASE would never be issued, so it and the PROGRAMs after it end at once
  rule "engine ends queued ERASE under pf_quiesce"
    pf_quiesce & !flash_reset_pending
    & exists i: tag_t do i < engine[d].other_count
        & engine[d].context[engine[d].other_queue[i]].op = ERASE
        & engine[d].context[engine[d].other_queue[i]].state = QUEUED endexists
  ==>
  var kept: tagcount_t; found: boolean;
  begin
    kept := 0;
    found := false;
    for i: tag_t do
      if i < engine[d].other_count then
        alias t: engine[d].other_queue[i] do
          if !found & engine[d].context[t].op = ERASE & engine[d].context[t].state = QUEUED then
            found := true;
            finish(d, t, ABORTED);
          else
            engine[d].other_queue[kept] := t;
            kept := kept + 1;
          endif;
        endalias;
      endif;
    endfor;
    for i: tag_t do
      if i >= kept then undefine engine[d].other_queue[i]; endif;
    endfor;
    engine[d].other_count := kept;
    abort_after_erase(d);
    erase_resolved(d);
  end;

  -- The READ whose FLUSH ended before its unit's deadline goes ahead of that unit
  rule "engine issues READ ahead of late PROGRAM"
    !engine[d].need_reset & !engine[d].busy & !draining & !flash_reset_pending
    & desc_count < DESCQ & program_ready(d) & other_ready(d) & !pf_quiesce
    & engine[d].context[engine[d].other_queue[0]].op = READ
    & engine[d].late & !engine[d].expired & engine[d].read_next
  ==>
  var t: tag_t;
  begin
    t := engine[d].other_queue[0];
    engine[d].context[t].state := ACTIVE;
    engine[d].read_open := true;
    engine[d].read_tag := t;
    issue(d, READ, t);
  end;

  -- The FLUSH at the due time: the only queued PROGRAM was accepted after the READ, which waits only on the chain
  rule "engine issues FLUSH ahead of PROGRAM"
    !engine[d].need_reset & !engine[d].busy & !draining & !flash_reset_pending
    & desc_count < DESCQ & engine[d].chain & program_ready(d) & engine[d].program_count = 1
    & read_waits(d) & engine[d].context[engine[d].other_queue[0]].programs_ahead <= 1 & !pf_quiesce
    & !engine[d].late & late_count + lent < LATE_LIMIT
  ==>
  begin
    make_late(d);
    issue(d, FLUSH, engine[d].chain_tag);
    engine[d].read_next := true;
  end;

  rule "deadline of a late die passes"
    engine[d].late & !engine[d].expired
  ==>
  begin
    engine[d].expired := true;
  end;

  -- A waiting read or erase, or an idle die, ends the cache chain
  rule "engine issues FLUSH"
    !engine[d].need_reset & !engine[d].busy & !draining & !flash_reset_pending
    & desc_count < DESCQ & engine[d].chain & !program_ready(d)
  ==>
  begin
    issue(d, FLUSH, engine[d].chain_tag);
  end;

  rule "engine sets preempt level"
    engine[d].preempt != want_preempt(d)
  ==>
  begin
    engine[d].preempt := want_preempt(d);
  end;
endruleset;

-- Engine event handling

rule "engine takes event"
  event_count > 0 & !flash_reset_pending
==>
var d: die_t; t: tag_t;
begin
  alias e: event_queue[0] do
    d := e.die;
    t := e.tag;
    -- A RESET takes only OP_DONE, because an older op of the die can share its tag and epoch
    if !(engine[d].busy & engine[d].active_tag = t & engine[d].epoch = e.epoch)
       | (engine[d].busy & engine[d].active_op = RESET & e.kind != OP_DONE) then
      -- Stale event
      assert e.era != era | e.op = RESET "event of the current operation dropped";
    else
      if engine[d].active_op != RESET then
        assert e.era = era "event from before a reset completes an operation";
      endif;
      switch engine[d].active_op
      case RESET:
        engine[d].busy := false;
        engine[d].need_reset := false;
      case PROGRAM:
        if e.kind = DATA_DONE then
          if engine[d].data_done then error "second DATA_DONE"; endif;
          engine[d].data_done := true;
          release_slot(d, t);
        elsif e.kind = OP_DONE then
          if !engine[d].data_done then error "PROGRAM OP_DONE before DATA_DONE"; endif;
          if engine[d].chain then
            program_resolved(d, engine[d].chain_tag, e.failc);
          endif;
          engine[d].chain := true;
          engine[d].chain_tag := t;
          engine[d].context[t].state := CHAIN;
          engine[d].busy := false;
        elsif e.kind = ABORT_EVENT then
          if engine[d].data_done then error "PROGRAM ABORTED after DATA_DONE"; endif;
          release_slot(d, t);
          program_ended(d, t, ABORTED);
          engine[d].busy := false;
        else
          error "unexpected event for PROGRAM";
        endif;
      case FLUSH:
        assert engine[d].chain "FLUSH without a program";
        if e.kind = ABORT_EVENT then
          -- Stopped by preempt: the chained program stays pending
          if !engine[d].flush_read then error "FLUSH stopped that was not for a read"; endif;
          engine[d].busy := false;
        elsif e.kind = OP_DONE then
          program_resolved(d, engine[d].chain_tag, e.fail);
          engine[d].chain := false;
          undefine engine[d].chain_tag;
          engine[d].busy := false;
        else
          error "unexpected event for FLUSH";
        endif;
      case ERASE:
        if e.kind != OP_DONE & e.kind != ABORT_EVENT then error "unexpected event for ERASE"; endif;
        pop_other_queue(d);
        if e.kind = ABORT_EVENT then
          finish(d, t, ABORTED);
          abort_after_erase(d);
        elsif e.fail then
          finish(d, t, FAIL);
        else
          finish(d, t, OK);
        endif;
        erase_resolved(d);
        engine[d].busy := false;
      case READ:
        if e.kind = PREEMPTED then
          if e.next < engine[d].context[t].first then error "preempted read went back"; endif;
          engine[d].context[t].first := e.next;
          engine[d].context[t].state := QUEUED;
          engine[d].preempt := false;
          engine[d].busy := false;
        elsif e.kind = OP_DONE then
          engine[d].preempt := false;
          engine[d].busy := false;
          pop_other_queue(d);
          if engine[d].context[t].received = CWS then
            engine[d].read_open := false;
            undefine engine[d].read_tag;
            finish(d, t, OK);
          else
            engine[d].context[t].state := WAITDATA;
          endif;
        else
          error "unexpected event for READ";
        endif;
      else
        error "event for an unknown op";
      endswitch;
      if !engine[d].busy then
        undefine engine[d].active_op;
        undefine engine[d].active_tag;
        engine[d].data_done := false;
        engine[d].preempt := false;
        engine[d].flush_read := false;
      endif;
    endif;
  endalias;
  pop_event();
end;

-- Read data router

rule "engine routes read data"
  data_count > 0 & !flash_reset_pending
==>
var d: die_t; t: tag_t;
begin
  alias x: data_queue[0] do
    d := x.die;
    t := x.tag;
    if draining | !engine[d].read_open | engine[d].read_tag != t then
      assert x.era != era "read data of the current operation dropped";
    else
      assert x.era = era "read data from before a reset routed";
      alias c: engine[d].context[t] do
        assert reader[d].busy & !reader[d].got[x.cw] "codeword delivered twice";
        reader[d].got[x.cw] := true;
        if x.value.kind = WRITTEN & x.value.gen = reader[d].gen then
        elsif x.value.kind = GARBLED then
          reader[d].gap_seen := true;
        else
          error "read returned data other than its program's";
        endif;
        c.received := c.received + 1;
        if c.state = WAITDATA & c.received = CWS then
          engine[d].read_open := false;
          undefine engine[d].read_tag;
          finish(d, t, OK);
        endif;
      endalias;
    endif;
  endalias;
  pop_data();
end;

-- Resets

rule "flash domain reset"
  flash_resets_left > 0
==>
begin
  flash_resets_left := 0;
  flash_side_reset();
  flash_reset_pending := true;
end;

rule "engine sees flash reset"
  flash_reset_pending
==>
begin
  for d: die_t do
    abort_die(d);
    next_epoch(d);
  endfor;
  flash_reset_pending := false;
end;

rule "power fail quiesce rises"
  power_fails_left > 0
==>
begin
  power_fails_left := 0;
  pf_quiesce := true;
end;

rule "striper lends a slot"
  lent < LENT_MAX
==>
begin
  lent := lent + 1;
end;

rule "lent slot returns"
  lent > 0
==>
begin
  lent := lent - 1;
end;

rule "core domain reset"
  core_resets_left > 0 & !flash_reset_pending
==>
begin
  core_resets_left := 0;
  era := era + 1;
  for d: die_t do
    undefine engine[d];
    engine[d].epoch := 0;
    engine[d].busy := false;
    engine[d].data_done := false;
    engine[d].chain := false;
    engine[d].need_reset := true;
    engine[d].preempt := false;
    engine[d].late := false;
    engine[d].expired := false;
    engine[d].flush_read := false;
    engine[d].read_next := false;
    engine[d].read_open := false;
    engine[d].program_count := 0;
    engine[d].other_count := 0;
    for t: tag_t do clear_context(engine[d].context[t]); endfor;
    flash[d].must_reset := true;

    for g: gen_t do for p: page_t do reference[d][g][p].state := NONE; endfor; endfor;
    writer[d].page := 0;
    writer[d].need_erase := true;
    if writer[d].erases_left = 0 | writer[d].gen = GENS-1 then writer[d].dead := true; endif;
    undefine reader[d];
    reader[d].busy := false;
    reader[d].reads_left := 1;
  endfor;
  undefine desc_queue;
  desc_count := 0;
  undefine event_queue;
  event_count := 0;
  draining := true;
  late_count := 0;
  lent := 0;
end;

-- The drain ends once no codeword from before the reset is left in the decoders
rule "engine ends drain"
  draining
  & forall d: die_t do !engine[d].need_reset & !engine[d].busy endforall
  & forall i: 0..DATAQ-1 do i >= data_count | data_queue[i].era = era endforall
==>
begin
  draining := false;
end;

-- Channel

ruleset d: die_t do
  -- The preempt crossing settles in two flash cycles, before the die's next descriptor can arrive
  rule "channel takes descriptor"
    desc_count > 0 & desc_queue[0].die = d & flash[d].step = IDLE
    & flash[d].preempt_seen = engine[d].preempt
  ==>
  begin
    flash[d].current := desc_queue[0];
    pop_desc();
    if flash[d].must_reset & flash[d].current.op != RESET then
      error "first descriptor after a reset is not RESET";
    endif;
    flash[d].must_reset := false;
    switch flash[d].current.op
    case PROGRAM:
      flash[d].step := TRANSFER;
    case READ:
      if flash[d].array_busy then error "READ while the array is busy"; endif;
      flash[d].step := READING;
      flash[d].cw := flash[d].current.first;
    case ERASE:
      if flash[d].array_busy then error "ERASE while the array is busy"; endif;
      start_array(d, ERASE);
      flash[d].step := WAIT_ERASE;
    case FLUSH:
      flash[d].step := WAIT_FLUSH;
    case RESET:
      flash[d].step := WAIT_RESET;
    endswitch;
  end;

  rule "channel ends program transfer"
    flash[d].step = TRANSFER & event_count < EVENTQ
  ==>
  begin
    push_event(DATA_DONE, d, false, false, 0);
    flash[d].step := WAIT_ARRAY;
  end;

  -- Cache program returns at RDY once the previous program has left the array
  rule "channel starts array program"
    flash[d].step = WAIT_ARRAY & !flash[d].array_busy & event_count < EVENTQ
  ==>
  begin
    if flash[d].cells[flash[d].current.page].kind != ERASED then
      error "program of a page that is not erased";
    endif;
    flash[d].failc := flash[d].last_fail;
    start_array(d, PROGRAM);
    push_event(OP_DONE, d, false, flash[d].failc, 0);
    channel_done(d);
  end;

  rule "channel ends flush"
    flash[d].step = WAIT_FLUSH & !flash[d].array_busy & event_count < EVENTQ
  ==>
  begin
    push_event(OP_DONE, d, flash[d].last_fail, false, 0);
    channel_done(d);
  end;

  -- A FLUSH only polls, so a stop leaves the die and its array program as they were
  rule "channel stops flush"
    flash[d].step = WAIT_FLUSH & flash[d].preempt_seen & event_count < EVENTQ
  ==>
  begin
    push_event(ABORT_EVENT, d, false, false, 0);
    channel_done(d);
  end;

  rule "channel ends erase"
    flash[d].step = WAIT_ERASE & !flash[d].array_busy & event_count < EVENTQ
  ==>
  begin
    push_event(OP_DONE, d, flash[d].last_fail, false, 0);
    channel_done(d);
  end;

  -- The channel polls for ARDY before FFh, so a chained program finishes and keeps its result
  rule "channel ends reset"
    flash[d].step = WAIT_RESET & !flash[d].array_busy & event_count < EVENTQ
  ==>
  begin
    push_event(OP_DONE, d, false, false, 0);
    channel_done(d);
  end;

  -- An aborted erase leaves the pair in an unknown state
  rule "channel aborts erase"
    flash[d].step = WAIT_ERASE & flash[d].preempt_seen & flash[d].array_busy & event_count < EVENTQ
  ==>
  begin
    for p: page_t do
      flash[d].cells[p].kind := GARBLED;
      undefine flash[d].cells[p].gen;
    endfor;
    flash[d].array_busy := false;
    undefine flash[d].array_op;
    undefine flash[d].array_page;
    undefine flash[d].array_gen;
    push_event(ABORT_EVENT, d, false, false, 0);
    channel_done(d);
  end;

  -- Write protect at power fail stops a PROGRAM before its data moves
  rule "channel refuses program"
    flash[d].step = TRANSFER & pf_quiesce & event_count < EVENTQ
  ==>
  begin
    push_event(ABORT_EVENT, d, false, false, 0);
    channel_done(d);
  end;

  -- A read waiting for buffer space stops at once, so it can stop before its first codeword
  rule "channel stops read"
    flash[d].step = READING & flash[d].preempt_seen & event_count < EVENTQ
  ==>
  begin
    push_event(PREEMPTED, d, false, false, flash[d].cw);
    channel_done(d);
  end;

  rule "channel reads codeword"
    flash[d].step = READING & !flash[d].preempt_seen & data_count < DATAQ & event_count < EVENTQ
  ==>
  var x: data_t;
  begin
    x.die := d;
    x.tag := flash[d].current.tag;
    x.cw := flash[d].cw;
    x.value := flash[d].cells[flash[d].current.page];
    x.era := flash[d].current.era;
    data_queue[data_count] := x;
    data_count := data_count + 1;
    if flash[d].cw = CWS-1 then
      push_event(OP_DONE, d, false, false, 0);
      channel_done(d);
    else
      flash[d].cw := flash[d].cw + 1;
    endif;
  end;

  rule "array finishes"
    flash[d].array_busy
  ==>
  begin
    if flash[d].array_op = PROGRAM then
      flash[d].cells[flash[d].array_page].kind := WRITTEN;
      flash[d].cells[flash[d].array_page].gen := flash[d].array_gen;
    else
      for p: page_t do
        flash[d].cells[p].kind := ERASED;
        undefine flash[d].cells[p].gen;
      endfor;
    endif;
    flash[d].last_fail := false;
    flash[d].array_busy := false;
    undefine flash[d].array_op;
    undefine flash[d].array_page;
    undefine flash[d].array_gen;
  end;

  rule "array program fails"
    flash[d].array_busy & flash[d].array_op = PROGRAM
  ==>
  begin
    flash[d].cells[flash[d].array_page].kind := GARBLED;
    undefine flash[d].cells[flash[d].array_page].gen;
    flash[d].last_fail := true;
    flash[d].array_busy := false;
    undefine flash[d].array_op;
    undefine flash[d].array_page;
    undefine flash[d].array_gen;
  end;

  rule "preempt crosses to flash"
    flash[d].preempt_seen != engine[d].preempt
  ==>
  begin
    flash[d].preempt_seen := engine[d].preempt;
  end;
endruleset;

-- Properties

function late_dies(): 0..DIES;
var n: 0..DIES;
begin
  n := 0;
  for d: die_t do
    if engine[d].late then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "tag owned by one context"
  forall d: die_t do forall t: tag_t do
    engine[d].context[t].state = QUEUED ->
      (exists i: tag_t do
         (i < engine[d].program_count & engine[d].program_queue[i] = t)
         | (i < engine[d].other_count & engine[d].other_queue[i] = t) endexists)
  endforall endforall;

-- After a core reset a RESET can still be queued behind the die's next descriptor
invariant "one descriptor per die"
  forall d: die_t do
    forall i: 0..DESCQ-1 do forall j: 0..DESCQ-1 do
      (i < j & j < desc_count & desc_queue[i].die = d & desc_queue[j].die = d)
        -> (desc_queue[i].op = RESET & desc_queue[j].op != RESET)
    endforall endforall
  endforall;

invariant "chain holds a program"
  forall d: die_t do
    engine[d].chain -> (engine[d].context[engine[d].chain_tag].state = CHAIN
                        & engine[d].context[engine[d].chain_tag].op = PROGRAM)
  endforall;

invariant "late count matches the late dies"
  late_count = late_dies() & late_count <= LATE_LIMIT;

invariant "late die keeps its read until the deadline"
  forall d: die_t do
    (engine[d].preempt & engine[d].late & !engine[d].expired) -> pf_quiesce
  endforall;

invariant "only a FLUSH for a read is stopped"
  forall d: die_t do
    engine[d].flush_read -> (engine[d].busy & engine[d].active_op = FLUSH & engine[d].chain)
  endforall;

invariant "late die has its PROGRAM queued"
  forall d: die_t do engine[d].late -> engine[d].program_count > 0 endforall;

-- Under pf_quiesce every PROGRAM ends and READs and ERASEs may stay queued
liveness "all work can finish"
  forall d: die_t do
    !engine[d].busy & engine[d].program_count = 0 & !engine[d].chain & !engine[d].need_reset
    & (pf_quiesce
       | (engine[d].other_count = 0
          & forall t: tag_t do engine[d].context[t].state = FREE endforall))
    & forall t: tag_t do engine[d].context[t].state = FREE | engine[d].context[t].state = QUEUED endforall
  endforall
  & !draining & !flash_reset_pending;
