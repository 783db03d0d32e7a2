-- tte_order transmit pick, one rule firing per core_clk edge

const
  CPORTS: 2;
  TRACK: 3;
  CPL_DEPTH: 1;
  NP_DEPTH: 1;
  GRANT: 1;
  SEQ_BITS: 3;
  SEQ_SPAN: 8;
  SEQ_HALF: 4;

  -- reads arrive on CPort 1 only and completions on CPort 0 only
  NP_CPORT: 1;
  CPL_CPORT: 0;

  -- oldest-unsent register over allocated entries, else the next number
  -- as it stands before the edge; false loads it over valid entries and
  -- with the next number after the edge
  COVER_AT_ALLOCATION: true;

  -- request flops of the granted CPort cleared while it is granted, and
  -- picks in flight subtracted in the credit check
  CLEAR_ON_PICK: true;

  -- which in-flight picks the credit check subtracts
  GRANT_IN_FLIGHT: true;
  PICK_IN_FLIGHT: true;

type
  cport_t: 0..CPORTS-1;
  entry_t: 0..TRACK-1;
  seq_t: 0..SEQ_SPAN-1;
  class_t: enum {POSTED, NONPOSTED, COMPLETION};
  input_t: enum {IN_NONE, IN_P, IN_NP, IN_CPL};
  entrymask_t: array[entry_t] of boolean;

  track_t: record
    alloc: boolean;
    valid: boolean;
    seq: seq_t;
    cport: cport_t;
    older: entrymask_t;
  end;

  -- after: tracking entries that must be sent first (checking only)
  cpl_t: record
    seq: seq_t;
    after: entrymask_t;
  end;

  np_t: record
    count: 0..TRACK;
    after: entrymask_t;
  end;

  stage_t: record
    valid: boolean;
    class: class_t;
    cport: cport_t;
    seq: seq_t;
    entry: entry_t;
    count: 0..TRACK;
    after: entrymask_t;
  end;

  pick_t: record
    valid: boolean;
    class: class_t;
    cport: cport_t;
  end;

var
  next_seq: seq_t;
  oldest: seq_t;
  track: array[entry_t] of track_t;
  posted_count: array[cport_t] of 0..TRACK;
  cpl_count: array[cport_t] of 0..CPL_DEPTH;
  cplq: array[cport_t] of array[0..CPL_DEPTH-1] of cpl_t;
  np_count: array[cport_t] of 0..NP_DEPTH;
  npq: array[cport_t] of array[0..NP_DEPTH-1] of np_t;
  stage3: stage_t;
  request: array[class_t] of array[cport_t] of boolean;
  grant: pick_t;
  pick: pick_t;
  used: array[class_t] of array[cport_t] of 0..GRANT;
  rr: 0..3 * CPORTS - 1;


-- wraparound compare
function Older(a: seq_t; b: seq_t): boolean;
var d: seq_t;
begin
  d := (b + SEQ_SPAN - a) % SEQ_SPAN;
  return d != 0 & d < SEQ_HALF;
end;

function Distance(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQ_SPAN - a) % SEQ_SPAN;
end;

function ClassOf(i: 0..3 * CPORTS - 1): class_t;
begin
  if i % 3 = 0 then return POSTED; end;
  if i % 3 = 1 then return NONPOSTED; end;
  return COMPLETION;
end;

function CportOf(i: 0..3 * CPORTS - 1): cport_t;
begin
  return i / 3;
end;

-- oldest valid tracking entry on a CPort, by the age matrix
function PostedHead(c: cport_t): 0..TRACK;
begin
  for i: entry_t do
    if track[i].valid & track[i].cport = c then
      if !(exists j: entry_t do track[i].older[j] & track[j].valid & track[j].cport = c end) then
        return i;
      end;
    end;
  end;
  return TRACK;
end;

function OldestAmong(use_alloc: boolean): 0..TRACK;
begin
  for i: entry_t do
    if (use_alloc & track[i].alloc) | (!use_alloc & track[i].valid) then
      if !(exists j: entry_t do track[i].older[j] &
             ((use_alloc & track[j].alloc) | (!use_alloc & track[j].valid)) end) then
        return i;
      end;
    end;
  end;
  return TRACK;
end;

function Allocated(): entrymask_t;
var m: entrymask_t;
begin
  for i: entry_t do m[i] := track[i].alloc; end;
  return m;
end;

function AllocatedOn(c: cport_t): entrymask_t;
var m: entrymask_t;
begin
  for i: entry_t do m[i] := track[i].alloc & track[i].cport = c; end;
  return m;
end;

function PostedOn(c: cport_t): 0..TRACK;
var n: 0..TRACK;
begin
  n := 0;
  for i: entry_t do
    if track[i].alloc & track[i].cport = c then n := n + 1; end;
  end;
  return n;
end;

function Stalled(): boolean;
begin
  return Distance(oldest, next_seq) >= SEQ_HALF - 1;
end;


ruleset input: input_t; c: cport_t; credit_back: 0..6; ready: boolean do
  rule "clock"
    (input = IN_NONE -> c = 0) &
    (input = IN_NP -> c = NP_CPORT) &
    (input = IN_CPL -> c = CPL_CPORT) &
    (input != IN_NONE -> !Stalled()) &
    (input = IN_P -> exists i: entry_t do !track[i].alloc end) &
    (input = IN_CPL -> cpl_count[c] + (stage3.valid & stage3.class = COMPLETION & stage3.cport = c ? 1 : 0) < CPL_DEPTH) &
    (input = IN_NP -> np_count[c] + (stage3.valid & stage3.class = NONPOSTED & stage3.cport = c ? 1 : 0) < NP_DEPTH) &
    (credit_back < 6 -> ClassOf(credit_back) != COMPLETION & used[ClassOf(credit_back)][CportOf(credit_back)] > 0) &
    (!ready -> grant.valid)
  ==>
  var
    picked: 0..3 * CPORTS;
    pk: class_t;
    pc: cport_t;
    head: 0..TRACK;
    take: boolean;
    old_grant: pick_t;
    old_pick: pick_t;
    old_used: array[class_t] of array[cport_t] of 0..GRANT;
    in_flight: 0..2;
    next_request: array[class_t] of array[cport_t] of boolean;
    next_oldest: seq_t;
    allocated_oldest: 0..TRACK;
    have_head: boolean;
    room: boolean;
    free_entry: entry_t;
  begin
    -- the credit check reads the registers as they stand before the edge
    old_grant := grant;
    old_pick := pick;
    old_used := used;

    -- cycle 6: credit taken, and a sent write counted down on its CPort
    if pick.valid & pick.class != COMPLETION then
      assert used[pick.class][pick.cport] < GRANT "sent without credit";
      used[pick.class][pick.cport] := used[pick.class][pick.cport] + 1;
    end;
    if pick.valid & pick.class = POSTED then
      pc := pick.cport;
      posted_count[pc] := posted_count[pc] - 1;
      for q := 0 to NP_DEPTH - 1 do
        if q < np_count[pc] & npq[pc][q].count > 0 then
          npq[pc][q].count := npq[pc][q].count - 1;
        end;
      end;
      if stage3.valid & stage3.class = NONPOSTED & stage3.cport = pc & stage3.count > 0 then
        stage3.count := stage3.count - 1;
      end;
    end;

    -- credit returned by the far end
    if credit_back < 6 then
      used[ClassOf(credit_back)][CportOf(credit_back)] := used[ClassOf(credit_back)][CportOf(credit_back)] - 1;
    end;

    -- cycle 5: the granted head moves into the pick register when the
    -- segmenter can take it, and leaves its queue at the same edge
    take := grant.valid & ready;
    undefine pick;
    pick.valid := false;
    if take then
      pk := grant.class;
      pc := grant.cport;
      pick.valid := true;
      pick.class := pk;
      pick.cport := pc;

      switch pk
      case POSTED:
        head := PostedHead(pc);
        assert head < TRACK "posted pick with no posted write";
        undefine track[head];
        track[head].alloc := false;
        track[head].valid := false;
        for i: entry_t do
          if track[i].alloc then track[i].older[head] := false; end;
        end;
        for d: cport_t do
          for q := 0 to CPL_DEPTH - 1 do
            if q < cpl_count[d] then cplq[d][q].after[head] := false; end;
          end;
          for q := 0 to NP_DEPTH - 1 do
            if q < np_count[d] then npq[d][q].after[head] := false; end;
          end;
        end;
        if stage3.valid & stage3.class != POSTED then
          stage3.after[head] := false;
        end;

      case NONPOSTED:
        assert np_count[pc] > 0 "read pick with no read";
        assert !(exists i: entry_t do npq[pc][0].after[i] end) "read passed a posted write on its CPort";
        for q := 0 to NP_DEPTH - 1 do
          if q + 1 < np_count[pc] then npq[pc][q] := npq[pc][q + 1]; end;
        end;
        np_count[pc] := np_count[pc] - 1;
        undefine npq[pc][np_count[pc]];

      case COMPLETION:
        assert cpl_count[pc] > 0 "completion pick with no completion";
        assert !(exists i: entry_t do cplq[pc][0].after[i] end) "completion passed a posted write";
        for q := 0 to CPL_DEPTH - 1 do
          if q + 1 < cpl_count[pc] then cplq[pc][q] := cplq[pc][q + 1]; end;
        end;
        cpl_count[pc] := cpl_count[pc] - 1;
        undefine cplq[pc][cpl_count[pc]];
      end;
    end;

    -- cycle 4: round-robin grant from the request flops, into a free or
    -- emptying grant register
    if !grant.valid | take then
      picked := 3 * CPORTS;
      for n := 0 to 3 * CPORTS - 1 do
        if picked = 3 * CPORTS then
          if request[ClassOf((rr + n) % (3 * CPORTS))][CportOf((rr + n) % (3 * CPORTS))] then
            picked := (rr + n) % (3 * CPORTS);
          end;
        end;
      end;
      undefine grant;
      grant.valid := false;
      if picked < 3 * CPORTS then
        rr := (picked + 1) % (3 * CPORTS);
        grant.valid := true;
        grant.class := ClassOf(picked);
        grant.cport := CportOf(picked);
      end;
    end;

    -- cycle 3: request flops from the CPort heads left after this edge's
    -- pick, with stage 3 bypassed into an empty queue
    for k: class_t do
      for d: cport_t do
        have_head := false;
        switch k
        case POSTED:
          have_head := PostedHead(d) < TRACK |
            (stage3.valid & stage3.class = POSTED & stage3.cport = d &
             !(exists i: entry_t do track[i].valid & track[i].cport = d end));
        case NONPOSTED:
          if np_count[d] > 0 then
            have_head := npq[d][0].count = 0;
          elsif stage3.valid & stage3.class = NONPOSTED & stage3.cport = d then
            have_head := stage3.count = 0;
          end;
        case COMPLETION:
          if cpl_count[d] > 0 then
            have_head := Older(cplq[d][0].seq, oldest);
          elsif stage3.valid & stage3.class = COMPLETION & stage3.cport = d then
            have_head := Older(stage3.seq, oldest);
          end;
        end;

        if CLEAR_ON_PICK then
          in_flight := 0;
          if PICK_IN_FLIGHT & old_pick.valid & old_pick.class = k & old_pick.cport = d then
            in_flight := in_flight + 1;
          end;
          if GRANT_IN_FLIGHT & old_grant.valid & old_grant.class = k & old_grant.cport = d then
            in_flight := in_flight + 1;
          end;
          room := k = COMPLETION | old_used[k][d] + in_flight < GRANT;
          next_request[k][d] := have_head & room & !(grant.valid & grant.cport = d);
        else
          room := k = COMPLETION | old_used[k][d] < GRANT;
          next_request[k][d] := have_head & room;
        end;
      end;
    end;
    request := next_request;

    -- oldest-unsent register
    if COVER_AT_ALLOCATION then
      allocated_oldest := OldestAmong(true);
      if allocated_oldest < TRACK then
        next_oldest := track[allocated_oldest].seq;
      else
        next_oldest := next_seq;
      end;
    else
      allocated_oldest := OldestAmong(false);
      if allocated_oldest < TRACK then
        next_oldest := track[allocated_oldest].seq;
      elsif input != IN_NONE then
        next_oldest := (next_seq + 1) % SEQ_SPAN;
      else
        next_oldest := next_seq;
      end;
    end;

    -- stage 3 into the queues
    if stage3.valid then
      switch stage3.class
      case POSTED:
        track[stage3.entry].valid := true;
      case NONPOSTED:
        npq[stage3.cport][np_count[stage3.cport]].count := stage3.count;
        npq[stage3.cport][np_count[stage3.cport]].after := stage3.after;
        np_count[stage3.cport] := np_count[stage3.cport] + 1;
      case COMPLETION:
        cplq[stage3.cport][cpl_count[stage3.cport]].seq := stage3.seq;
        cplq[stage3.cport][cpl_count[stage3.cport]].after := stage3.after;
        cpl_count[stage3.cport] := cpl_count[stage3.cport] + 1;
      end;
    end;

    -- stage 2: sequence number and tracking entry
    undefine stage3;
    stage3.valid := false;
    if input != IN_NONE then
      stage3.valid := true;
      stage3.cport := c;
      stage3.seq := next_seq;
      switch input
      case IN_P:
        stage3.class := POSTED;
        for i: entry_t do
          if !track[i].alloc then free_entry := i; end;
        end;
        track[free_entry].older := Allocated();
        track[free_entry].alloc := true;
        track[free_entry].valid := false;
        track[free_entry].seq := next_seq;
        track[free_entry].cport := c;
        stage3.entry := free_entry;
        posted_count[c] := posted_count[c] + 1;
      case IN_NP:
        stage3.class := NONPOSTED;
        stage3.count := posted_count[c];
        stage3.after := AllocatedOn(c);
      case IN_CPL:
        stage3.class := COMPLETION;
        stage3.after := Allocated();
      end;
      next_seq := (next_seq + 1) % SEQ_SPAN;
    end;

    oldest := next_oldest;
  end;
end;


startstate
begin
  next_seq := 0;
  oldest := 0;
  for i: entry_t do
    undefine track[i];
    track[i].alloc := false;
    track[i].valid := false;
  end;
  for c: cport_t do
    posted_count[c] := 0;
    cpl_count[c] := 0;
    np_count[c] := 0;
    undefine cplq[c];
    undefine npq[c];
    for k: class_t do
      request[k][c] := false;
      used[k][c] := 0;
    end;
  end;
  undefine stage3;
  stage3.valid := false;
  undefine grant;
  grant.valid := false;
  undefine pick;
  pick.valid := false;
  rr := 0;
end;


-- tracking entries: allocated before valid, counts agree
invariant "tracking ownership"
  forall i: entry_t do track[i].valid -> track[i].alloc end &
  forall c: cport_t do
    posted_count[c] = PostedOn(c) + (pick.valid & pick.class = POSTED & pick.cport = c ? 1 : 0)
  end;

-- every waiting number stays inside the exact half of the compare
invariant "sequence window"
  forall i: entry_t do track[i].alloc -> Distance(track[i].seq, next_seq) <= SEQ_HALF - 1 end;
