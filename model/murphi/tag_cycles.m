-- Tag engine cycle model

const
  TAGS: 2;
  CWS: 2;
  EPOCHS: 2;
  PROGRAMS: 3;
  READS: 2;
  EVENTQ: 2;
  DATAQ: 2;
  LATE_LIMIT: 1;
  LENT_MAX: 1;

type
  tag_t: 0..TAGS-1;
  tagcount_t: 0..TAGS;
  cwcount_t: 0..CWS;
  cw_t: 0..CWS-1;
  epoch_t: 0..EPOCHS-1;
  stamp_t: 0..7;

  op_t: enum { PROGRAM, FLUSH, READ, RESET };
  kind_t: enum { DATA_DONE, OP_DONE, PREEMPTED, ABORTED };
  result_t: enum { OK, FAIL };
  job_t: enum { NONE, SUBMIT, EVENT, ISSUE, READ_DONE };
  stage_t: 0..3;
  step_t: enum { IDLE, TRANSFER, WAIT_OP_DONE, READING, WAIT_DONE };

  context_t: record
    op: op_t;
    first: cw_t;
    stamp: stamp_t;
  end;

  event_t: record
    kind: kind_t;
    tag: tag_t;
    epoch: epoch_t;
    fail: boolean;
    next: cw_t;
  end;

  descriptor_t: record
    op: op_t;
    tag: tag_t;
    epoch: epoch_t;
    first: cw_t;
  end;

var
  -- Tables
  context_ram: array[tag_t] of context_t;
  status_ram: array[tag_t] of result_t;
  busy_mask: array[tag_t] of boolean;
  done_bitmap: array[tag_t] of boolean;
  abort_mask: array[tag_t] of boolean;
  program_queue: array[0..TAGS-1] of tag_t;
  program_count: tagcount_t;
  other_queue: array[0..TAGS-1] of tag_t;
  other_count: tagcount_t;

  -- Die state
  die_busy: boolean;
  die_op: op_t;
  die_tag: tag_t;
  die_epoch: epoch_t;
  die_data_done: boolean;
  die_chain: boolean;
  die_chain_tag: tag_t;
  die_need_reset: boolean;
  die_preempt: boolean;
  die_flush_read: boolean;
  read_next: boolean;
  read_open: boolean;
  read_waiting: boolean;
  read_count: cwcount_t;
  read_complete: boolean;
  programs_submitted: stamp_t;
  programs_resolved: stamp_t;

  -- Late unit of the die and its deadline
  die_late: boolean;
  late_count: 0..1;
  deadline_passed: boolean;
  late_expired: boolean;
  lent: 0..LENT_MAX;

  -- Job pipeline
  job: job_t;
  stage: stage_t;
  job_tag: tag_t;
  job_op: op_t;
  job_event: event_t;
  job_context: context_t;
  job_late: boolean;
  job_flush_read: boolean;

  -- Completion port of each owner (tag t belongs to owner t)
  select_valid: array[tag_t] of boolean;
  present_valid: array[tag_t] of boolean;
  present_status: array[tag_t] of result_t;
  present_aborted: array[tag_t] of boolean;

  -- Flash side
  desc: descriptor_t;
  desc_valid: boolean;
  channel_step: step_t;
  channel_desc: descriptor_t;
  channel_cw: cw_t;
  events: array[0..EVENTQ-1] of event_t;
  event_count: 0..EVENTQ;
  data: array[0..DATAQ-1] of tag_t;
  data_count: 0..DATAQ;
  flash_reset_sync: boolean;

  -- Owners
  programs_left: 0..PROGRAMS;
  reads_left: 0..READS;
  owner_waiting: array[tag_t] of boolean;
  owner_op: array[tag_t] of op_t;
  owner_cws: cwcount_t;
  resets_left: 0..1;
  set_bitmap: array[tag_t] of boolean;

function stamp_passed(s: stamp_t): boolean;
begin
  -- Programs resolved has reached the stamp (distance from the submit count)
  return (programs_submitted + 8 - programs_resolved) % 8 <= (programs_submitted + 8 - s) % 8;
end;

function program_ready(): boolean;
begin
  return program_count > 0;
end;

function other_ready(): boolean;
begin
  return other_count > 0 & !die_chain & stamp_passed(context_ram[other_queue[0]].stamp);
end;

function issue_wanted(): boolean;
begin
  return !die_busy & !desc_valid
       & (die_need_reset | program_ready() | other_ready() | (die_chain & program_count = 0));
end;

procedure pop_event();
begin
  if event_count > 1 then events[0] := events[1]; endif;
  undefine events[event_count-1];
  event_count := event_count - 1;
end;

procedure pop_data();
begin
  if data_count > 1 then data[0] := data[1]; endif;
  undefine data[data_count-1];
  data_count := data_count - 1;
end;

procedure push_event(k: kind_t; fail: boolean; next: cw_t);
begin
  events[event_count].kind := k;
  events[event_count].tag := channel_desc.tag;
  events[event_count].epoch := channel_desc.epoch;
  events[event_count].fail := fail;
  if k = PREEMPTED then events[event_count].next := next;
  else undefine events[event_count].next; endif;
  event_count := event_count + 1;
end;

-- The late flag and count change in the commit edge, with the die's busy flags
procedure set_late();
begin
  assert !die_late "late die made late again";
  die_late := true;
  late_count := late_count + 1;
  deadline_passed := false;
  late_expired := false;
end;

procedure clear_late();
begin
  if die_late then late_count := late_count - 1; endif;
  die_late := false;
  deadline_passed := false;
  late_expired := false;
end;

procedure clear_job();
begin
  job := NONE;
  stage := 0;
  undefine job_tag;
  undefine job_op;
  undefine job_event;
  undefine job_context;
  job_late := false;
  job_flush_read := false;
end;

procedure complete(t: tag_t; r: result_t);
begin
  assert busy_mask[t] & !done_bitmap[t] "completion of an idle or finished tag";
  status_ram[t] := r;
  set_bitmap[t] := true;
end;

startstate
begin
  undefine context_ram;
  undefine status_ram;
  for t: tag_t do
    busy_mask[t] := false;
    done_bitmap[t] := false;
    abort_mask[t] := false;
    select_valid[t] := false;
    present_valid[t] := false;
    undefine present_status[t];
    present_aborted[t] := false;
    owner_waiting[t] := false;
    undefine owner_op[t];
  endfor;
  undefine program_queue;
  program_count := 0;
  undefine other_queue;
  other_count := 0;
  die_busy := false;
  undefine die_op;
  undefine die_tag;
  die_epoch := 0;
  die_data_done := false;
  die_chain := false;
  undefine die_chain_tag;
  die_need_reset := true;
  die_preempt := false;
  die_flush_read := false;
  read_next := false;
  read_open := false;
  read_waiting := false;
  read_count := 0;
  read_complete := false;
  programs_submitted := 0;
  programs_resolved := 0;
  die_late := false;
  late_count := 0;
  deadline_passed := false;
  late_expired := false;
  lent := 0;
  clear_job();
  undefine desc;
  desc_valid := false;
  channel_step := IDLE;
  undefine channel_desc;
  undefine channel_cw;
  undefine events;
  event_count := 0;
  undefine data;
  data_count := 0;
  flash_reset_sync := false;
  programs_left := PROGRAMS;
  reads_left := READS;
  owner_cws := 0;
  resets_left := 1;
end;

-- One core clock. The parameters are this cycle's inputs: a submission from
-- an owner (tag 1 reads, every other tag programs), an accepted completion, a routed codeword and a flash reset
-- edge. Every register takes its next value from this cycle's old values.
-- The last four inputs are a lend (1) or return (2) of a journal slot, the
-- deadline of the late die passing, the window scan reaching the die and the
-- die's read-first window being open.
ruleset submit: 0..TAGS; accept: 0..TAGS; route: boolean; reset_edge: boolean;
        lend: 0..2; deadline: boolean; scan: boolean; window: boolean do
  rule "core clock"
    (submit = 0 | (stage = 0 & !flash_reset_sync & !reset_edge & !(read_waiting & read_complete)
                   & event_count = 0))
    & (submit = 0 | (submit != 2 & programs_left > 0 & !owner_waiting[submit-1] & !busy_mask[submit-1])
                | (submit = 2 & reads_left > 0 & !owner_waiting[1] & !busy_mask[1]
                   & programs_left < PROGRAMS))
    & (accept = 0 | present_valid[accept-1])
    & (!route | data_count > 0)
    & (!reset_edge | (resets_left > 0 & !flash_reset_sync))
    & (lend = 0 | (lend = 1 & lent < LENT_MAX) | (lend = 2 & lent > 0))
    & (!deadline | (die_late & !deadline_passed))
    & (!scan | late_expired != (die_late & deadline_passed))
    & (!window | (stage = 1 & job = ISSUE & program_ready() & other_ready() & !die_need_reset))
  ==>
  var
    next_bitmap: array[tag_t] of boolean;
    next_busy: array[tag_t] of boolean;
    abort_set: array[tag_t] of boolean;
    started: job_t;
    t: tag_t;
    e: event_t;
    old_read_complete: boolean;
  begin
    -- The job stage sees the router's flag as it was before this edge
    old_read_complete := read_complete;

    -- Window unit: deadline, scan and lent slots
    if deadline then deadline_passed := true; endif;
    if scan then late_expired := die_late & deadline_passed; endif;
    if lend = 1 then lent := lent + 1; elsif lend = 2 then lent := lent - 1; endif;

    -- Owner retire and engine completion can meet on one bitmap word
    for u: tag_t do set_bitmap[u] := false; endfor;
    next_bitmap := done_bitmap;
    next_busy := busy_mask;
    if accept > 0 then
      t := accept - 1;
      assert done_bitmap[t] & busy_mask[t] "retire of a tag that is not done";
      assert owner_waiting[t] "completion nobody waits for";
      if owner_op[t] = READ & !present_aborted[t] & present_status[t] = OK then
        assert owner_cws = CWS "READ completed before its data";
      endif;
      if owner_op[t] = READ then owner_cws := 0; endif;
      owner_waiting[t] := false;
      undefine owner_op[t];
      next_bitmap[t] := false;
      next_busy[t] := false;
      abort_mask[t] := false;
      present_valid[t] := false;
      undefine present_status[t];
      present_aborted[t] := false;
      select_valid[t] := false;
    endif;

    -- Completion ports: select, then read the status RAM
    for u: tag_t do
      if !(accept > 0 & accept - 1 = u) then
        if select_valid[u] & !present_valid[u] then
          present_valid[u] := true;
          present_aborted[u] := abort_mask[u];
          if abort_mask[u] then undefine present_status[u]; else present_status[u] := status_ram[u]; endif;
        endif;
        if done_bitmap[u] & !select_valid[u] then
          select_valid[u] := true;
        endif;
      endif;
    endfor;

    -- Read data router
    if route then
      if read_open & data[0] = 1 then
        assert owner_waiting[1] & owner_cws < CWS "codeword for an idle reader";
        owner_cws := owner_cws + 1;
        read_count := read_count + 1;
        if read_count = CWS then read_complete := true; endif;
      endif;
      pop_data();
    endif;

    -- Flash reset aborts every outstanding op and kills the job in flight
    if reset_edge then
      resets_left := 0;
      flash_reset_sync := true;
      for u: tag_t do
        abort_set[u] := busy_mask[u] & !done_bitmap[u];
        if abort_set[u] then
          next_bitmap[u] := true;
          abort_mask[u] := true;
        endif;
      endfor;
      undefine program_queue;
      program_count := 0;
      undefine other_queue;
      other_count := 0;
      die_busy := false;
      undefine die_op;
      undefine die_tag;
      die_epoch := (die_epoch + 1) % EPOCHS;
      die_data_done := false;
      die_chain := false;
      undefine die_chain_tag;
      die_need_reset := true;
      die_preempt := false;
      die_flush_read := false;
      read_next := false;
      read_open := false;
      read_waiting := false;
      read_count := 0;
      read_complete := false;
      programs_resolved := programs_submitted;
      clear_late();
      clear_job();
      desc_valid := false;
      undefine desc;
      channel_step := IDLE;
      undefine channel_desc;
      undefine channel_cw;
      undefine events;
      event_count := 0;
      undefine data;
      data_count := 0;
    elsif flash_reset_sync then
      flash_reset_sync := false;
    else
      -- Job pipeline
      switch stage
      case 0:
        started := NONE;
        if read_waiting & old_read_complete then
          started := READ_DONE;
          job_tag := 1;
        elsif event_count > 0 then
          started := EVENT;
          job_event := events[0];
          pop_event();
        elsif submit > 0 then
          started := SUBMIT;
          job_tag := submit - 1;
          if submit != 2 then job_op := PROGRAM; else job_op := READ; endif;
        elsif issue_wanted() then
          started := ISSUE;
        endif;
        if started != NONE then
          job := started;
          stage := 1;
        endif;
      case 1:
        -- Context read for the die's active tag or the queue head
        if job = EVENT then
          if die_busy then job_tag := die_tag; job_context := context_ram[die_tag]; endif;
        elsif job = ISSUE then
          if die_need_reset then
            job_op := RESET;
            job_tag := 0;
          elsif window & !die_late & late_count + lent < LATE_LIMIT then
            -- Read ahead of a PROGRAM accepted after it
            job_op := READ;
            job_tag := other_queue[0];
            job_context := context_ram[job_tag];
            job_late := true;
          elsif die_late & read_next & !late_expired & program_ready() & other_ready() then
            -- The READ whose FLUSH ended before the deadline goes ahead of the late unit
            job_op := READ;
            job_tag := other_queue[0];
            job_context := context_ram[job_tag];
          elsif program_ready() then
            job_op := PROGRAM;
            job_tag := program_queue[0];
          elsif other_ready() then
            job_op := READ;
            job_tag := other_queue[0];
            job_context := context_ram[job_tag];
          else
            job_op := FLUSH;
            job_tag := die_chain_tag;
            job_flush_read := other_count > 0;
          endif;
        endif;
        stage := 2;
      case 2:
        -- Decide whether a striper PROGRAM makes a reading die late
        if job = SUBMIT & job_op = PROGRAM then
          job_late := die_busy & (die_op = READ | (die_op = FLUSH & die_flush_read))
                      & !die_late & late_count + lent < LATE_LIMIT;
        endif;
        stage := 3;
      case 3:
        switch job
        case SUBMIT:
          t := job_tag;
          assert !busy_mask[t] "submission to a busy tag";
          next_busy[t] := true;
          context_ram[t].op := job_op;
          if job_op = PROGRAM then
            undefine context_ram[t].first;
            undefine context_ram[t].stamp;
            program_queue[program_count] := t;
            program_count := program_count + 1;
            programs_submitted := (programs_submitted + 1) % 8;
            if job_late then
              set_late();
              if die_op = FLUSH then read_next := true; endif;
            endif;
          else
            context_ram[t].first := 0;
            context_ram[t].stamp := programs_submitted;
            other_queue[other_count] := t;
            other_count := other_count + 1;
          endif;
        case ISSUE:
          if !desc_valid then
            die_epoch := (die_epoch + 1) % EPOCHS;
            desc.op := job_op;
            desc.tag := job_tag;
            desc.epoch := die_epoch;
            if job_op = READ then desc.first := job_context.first; else undefine desc.first; endif;
            desc_valid := true;
            die_busy := true;
            die_op := job_op;
            die_tag := job_tag;
            die_data_done := false;
            die_flush_read := job_op = FLUSH & job_flush_read;
            read_next := false;
            if job_late then set_late(); endif;
            if job_op = PROGRAM then
              clear_late();
              for i: 0..TAGS-2 do
                if i + 1 < program_count then program_queue[i] := program_queue[i+1]; endif;
              endfor;
              undefine program_queue[program_count-1];
              program_count := program_count - 1;
            endif;
            if job_op = READ & !read_waiting then
              read_open := true;
              if job_context.first = 0 then read_count := 0; read_complete := false; endif;
            endif;
          endif;
        case READ_DONE:
          complete(job_tag, OK);
          read_open := false;
          read_waiting := false;
          read_count := 0;
          read_complete := false;
        case EVENT:
          e := job_event;
          if !(die_busy & e.tag = die_tag & e.epoch = die_epoch)
             | (die_busy & die_op = RESET & e.kind != OP_DONE) then
            -- Stale event, counted and dropped
          else
            switch die_op
            case RESET:
              die_need_reset := false;
              die_busy := false;
            case PROGRAM:
              if e.kind = DATA_DONE then
                assert !die_data_done "second DATA_DONE";
                die_data_done := true;
              elsif e.kind = OP_DONE then
                assert die_data_done "OP_DONE before DATA_DONE";
                if die_chain then
                  if e.fail then complete(die_chain_tag, FAIL); else complete(die_chain_tag, OK); endif;
                  programs_resolved := (programs_resolved + 1) % 8;
                endif;
                die_chain := true;
                die_chain_tag := die_tag;
                die_busy := false;
              else
                error "unexpected event for PROGRAM";
              endif;
            case FLUSH:
              assert die_chain "FLUSH without a chained program";
              if e.kind = ABORTED then
                -- Stopped by preempt, so the chained program stays pending
                assert die_flush_read "FLUSH stopped that was not for a read";
                die_busy := false;
              else
                assert e.kind = OP_DONE "unexpected event for FLUSH";
                if e.fail then complete(die_chain_tag, FAIL); else complete(die_chain_tag, OK); endif;
                programs_resolved := (programs_resolved + 1) % 8;
                die_chain := false;
                undefine die_chain_tag;
                die_busy := false;
              endif;
            case READ:
              if e.kind = PREEMPTED then
                -- A stop before the first codeword names the READ's own first codeword
                assert e.next >= job_context.first "preempted read went back";
                context_ram[die_tag].first := e.next;
                die_preempt := false;
                die_busy := false;
              elsif e.kind = OP_DONE then
                die_preempt := false;
                die_busy := false;
                if other_count > 1 then other_queue[0] := other_queue[1]; endif;
                undefine other_queue[other_count-1];
                other_count := other_count - 1;
                -- The router may add the last codeword in this same cycle
                if old_read_complete then
                  complete(die_tag, OK);
                  read_open := false;
                  read_count := 0;
                  read_complete := false;
                else
                  read_waiting := true;
                endif;
              else
                error "unexpected event for READ";
              endif;
            endswitch;
            if !die_busy then
              undefine die_op;
              undefine die_tag;
              die_data_done := false;
              die_flush_read := false;
            endif;
          endif;
        endswitch;
        clear_job();
      endswitch;
    endif;

    -- Preempt level
    if !reset_edge then
      die_preempt := die_busy & (die_op = READ | (die_op = FLUSH & die_flush_read))
                     & program_ready() & (!die_late | late_expired);
    endif;

    -- Owner submissions take effect at the port
    if submit > 0 then
      t := submit - 1;
      owner_waiting[t] := true;
      if submit != 2 then
        owner_op[t] := PROGRAM;
        programs_left := programs_left - 1;
      else
        owner_op[t] := READ;
        reads_left := reads_left - 1;
      endif;
    endif;

    -- Clear, then set, in one update of the word
    for u: tag_t do
      done_bitmap[u] := next_bitmap[u] | set_bitmap[u];
      busy_mask[u] := next_busy[u];
      set_bitmap[u] := false;
    endfor;
  end;
endruleset;

-- Channel responder

rule "channel takes descriptor"
  desc_valid & channel_step = IDLE & !flash_reset_sync
==>
begin
  channel_desc := desc;
  desc_valid := false;
  undefine desc;
  switch channel_desc.op
  case PROGRAM: channel_step := TRANSFER;
  case READ: channel_step := READING; channel_cw := channel_desc.first;
  else channel_step := WAIT_DONE;
  endswitch;
end;

ruleset fail: boolean do
  rule "channel sends event"
    channel_step != IDLE & channel_step != READING & event_count < EVENTQ
  ==>
  begin
    if channel_step = TRANSFER then
      push_event(DATA_DONE, false, 0);
      channel_step := WAIT_OP_DONE;
    else
      push_event(OP_DONE, fail & channel_desc.op != RESET, 0);
      channel_step := IDLE;
      undefine channel_desc;
    endif;
  end;
endruleset;

-- A FLUSH stops between its polls and leaves the die as it was
rule "channel stops flush"
  channel_step = WAIT_DONE & channel_desc.op = FLUSH & die_preempt & event_count < EVENTQ
==>
begin
  push_event(ABORTED, false, 0);
  channel_step := IDLE;
  undefine channel_desc;
end;

-- A read waiting for buffer space stops at once, before its first codeword
rule "channel stops read"
  channel_step = READING & die_preempt & event_count < EVENTQ
==>
begin
  push_event(PREEMPTED, false, channel_cw);
  channel_step := IDLE;
  undefine channel_desc;
  undefine channel_cw;
end;

rule "channel reads codeword"
  channel_step = READING & !die_preempt & data_count < DATAQ & event_count < EVENTQ
==>
begin
  data[data_count] := channel_desc.tag;
  data_count := data_count + 1;
  if channel_cw = CWS-1 then
    push_event(OP_DONE, false, 0);
    channel_step := IDLE;
    undefine channel_desc;
    undefine channel_cw;
  else
    channel_cw := channel_cw + 1;
  endif;
end;

invariant "bitmap only on busy tags"
  forall t: tag_t do done_bitmap[t] -> busy_mask[t] endforall;

invariant "owner waits while its tag is busy"
  forall t: tag_t do busy_mask[t] -> owner_waiting[t] endforall;

invariant "late count matches the late flag"
  late_count = (die_late ? 1 : 0) & late_count <= LATE_LIMIT;

invariant "late die keeps its read until the deadline"
  (die_preempt & die_late) -> deadline_passed;

invariant "only a FLUSH for a read is stopped"
  die_flush_read -> (die_busy & die_op = FLUSH & die_chain);

invariant "read count within the read"
  read_count <= CWS & (read_complete -> read_count = CWS);

liveness "engine returns to idle"
  job = NONE & !die_busy & program_count = 0 & other_count = 0 & !die_chain
  & forall t: tag_t do !busy_mask[t] endforall;
