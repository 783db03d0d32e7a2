-- Two engines on one UniPro link, at the level of T-PDUs

const
  CPORTS: 2;
  TAGS: 2;
  BEATS: 2;
  CPL_BEATS: 1;
  GRANT: 1;
  MODULUS: 2;
  LINK_DEPTH: 3;
  PIDS: 2;
  RX_POSTED: 2;
  RX_NP: 2;

  -- Engine 0 reads and engine 1 answers. Engine e writes on CPort e only.
  READER: 0;

  -- false: no host reads, so tags and completions stay idle
  HOST_READS: true;

  -- core resets, lane resets and register writes in one run, and link
  -- resets that they may restart through a credit init received while up
  RESETS: 1;
  RESTARTS: 2;

  -- false: the only reset is a core reset of the reading engine
  ALL_RESETS: true;

  -- false: resets and register writes after power-up come to engine 0 only
  BOTH_ENGINES_RESET: true;

  -- false: the liveness property holds in every state
  LINK_LIVENESS: true;

  -- false: only the initiator sends a link-reset T-PDU, and the credit
  -- init waits only for an empty receive queue
  MARKED_LINK_RESET: true;

  -- false: a link reset ignores resets and link-reset T-PDUs that arrive
  -- while it runs and has no retry, and a credit init is taken without an
  -- answer before it
  ANSWERED_LINK_RESET: true;

  -- false: an answer to any start makes the next credit init fresh
  SESSION_LINK_RESET: true;

  -- false: a credit init is sent after a link-reset T-PDU of either kind,
  -- also an answer to an older start
  FRESH_CREDIT_INIT: true;

  -- false: every core reset clears the session number
  KEPT_SESSION: true;

  -- false: one session bit, inverted at every restart of the engine's
  -- own, and an answer with that bit is fresh even while a start waits
  SESSION_NUMBER: true;

  -- false: an answer with the current session number is fresh even while
  -- a start of ours waits to be sent
  SENT_START: true;

  -- The design counts sessions modulo 65,536. Counting them modulo
  -- SESSIONS here is exact while no start takes a number that an earlier
  -- start of its engine still has on the way, which is asserted.
  SESSIONS: 4;

  -- false: a link reset that has lost the far end's start or answer
  -- waits for ever
  RETRY: true;

type
  engine_t: 0..1;
  cport_t: 0..CPORTS-1;
  tag_t: 0..TAGS-1;
  rid_t: 0..TAGS-1;
  beat_t: 0..BEATS-1;
  slot_t: 0..BEATS-1;
  pid_t: 0..PIDS-1;
  count_t: 0..MODULUS-1;
  session_t: 0..SESSIONS-1;
  class_t: enum {POSTED, NONPOSTED};

  slotmask_t: array[slot_t] of boolean;
  tagmask_t: array[tag_t] of boolean;
  pidmask_t: array[pid_t] of boolean;
  counter_t: array[class_t] of array[cport_t] of count_t;

  kind_t: enum {PDU_P, PDU_NP, PDU_CPL, PDU_CREDIT, PDU_LR, PDU_CI};

  -- before: writes of the sending host issued ahead of this one and
  -- not yet delivered or lost (checking only, not carried by the link)
  pdu_t: record
    kind: kind_t;
    answer: boolean;
    session: session_t;
    cport: cport_t;
    tag: tag_t;
    gen: boolean;
    data: rid_t;
    pid: pid_t;
    before: pidmask_t;
    credit_valid: boolean;
    credit_class: class_t;
    credit_cport: cport_t;
    credit_total: count_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    pdu: array[0..LINK_DEPTH-1] of pdu_t;
  end;

  track_t: record
    valid: boolean;
    cport: cport_t;
    beat: beat_t;
    pid: pid_t;
    older: slotmask_t;
    before: pidmask_t;
  end;

  cpl_t: record
    valid: boolean;
    cport: cport_t;
    tag: tag_t;
    gen: boolean;
    data: rid_t;
    beat: beat_t;
    after: slotmask_t;
    before: pidmask_t;
  end;

  tagstate_t: enum {T_FREE, T_QUEUED, T_SENT, T_RELEASED, T_QUARANTINE};

  tag_entry_t: record
    state: tagstate_t;
    gen: boolean;
    rid: rid_t;
    cport: cport_t;
    after: slotmask_t;
    older: tagmask_t;
    before: pidmask_t;
    data: rid_t;
    cpl_before: pidmask_t;
  end;

  answer_t: record
    valid: boolean;
    cport: cport_t;
    tag: tag_t;
    gen: boolean;
    data: rid_t;
  end;

  rx_posted_t: record
    cport: cport_t;
    pid: pid_t;
    before: pidmask_t;
  end;

  rx_np_t: record
    cport: cport_t;
    tag: tag_t;
    gen: boolean;
    data: rid_t;
    before: pidmask_t;
  end;

  engine_state_t: record
    -- host
    rid_busy: array[rid_t] of boolean;
    answer: array[tag_t] of answer_t;

    -- transmit
    beat_busy: array[beat_t] of boolean;
    track: array[slot_t] of track_t;
    cpl: cpl_t;
    tags: array[tag_t] of tag_entry_t;

    -- credit to send with
    total: counter_t;
    sent: counter_t;

    -- credit granted to the far end
    granted: counter_t;
    reported: counter_t;

    -- receive
    rxp_count: 0..RX_POSTED;
    rxp: array[0..RX_POSTED-1] of rx_posted_t;
    rxnp_count: 0..RX_NP;
    rxnp: array[0..RX_NP-1] of rx_np_t;
    release_count: 0..TAGS;
    release: array[0..TAGS-1] of tag_t;

    -- link reset
    in_reset: boolean;
    session: session_t;
    lr_pending: boolean;
    lr_start: boolean;
    lr_echo: session_t;
    far_stopped: boolean;
    answered: boolean;
    init_sent: boolean;
    init_received: boolean;
    lossy: boolean;
    core_reset: boolean;

    -- checking only
    pid_live: array[pid_t] of boolean;
    pid_cport: array[pid_t] of cport_t;
  end;

var
  eng: array[engine_t] of engine_state_t;
  link: array[engine_t] of link_t;
  resets_left: 0..RESETS;
  restarts: 0..RESTARTS;


function Far(e: engine_t): engine_t;
begin
  return 1 - e;
end;

function Inc(x: count_t): count_t;
begin
  return (x + 1) % MODULUS;
end;

function LinkRoom(e: engine_t; n: 0..LINK_DEPTH): boolean;
begin
  return link[e].count + n <= LINK_DEPTH;
end;

function HasCredit(e: engine_t; k: class_t; c: cport_t): boolean;
begin
  return eng[e].sent[k][c] != eng[e].total[k][c];
end;

function LivePids(e: engine_t): pidmask_t;
var m: pidmask_t;
begin
  for p: pid_t do m[p] := eng[e].pid_live[p]; end;
  return m;
end;

function PendingSlots(e: engine_t): slotmask_t;
var m: slotmask_t;
begin
  for s: slot_t do m[s] := eng[e].track[s].valid; end;
  return m;
end;

function PendingSlotsOn(e: engine_t; c: cport_t): slotmask_t;
var m: slotmask_t;
begin
  for s: slot_t do m[s] := eng[e].track[s].valid & eng[e].track[s].cport = c; end;
  return m;
end;

function Empty(m: slotmask_t): boolean;
begin
  return forall s: slot_t do !m[s] end;
end;

-- a write that was issued earlier on the same CPort is still on its way
function PassesWrite(e: engine_t; m: pidmask_t; c: cport_t): boolean;
begin
  return exists p: pid_t do m[p] & eng[e].pid_live[p] & eng[e].pid_cport[p] = c end;
end;

function PassesAnyWrite(m: pidmask_t): boolean;
begin
  return exists p: pid_t do m[p] end;
end;

function BeatsHeldByCompletions(e: engine_t): 0..BEATS;
begin
  if eng[e].cpl.valid then return 1; end;
  return 0;
end;

function FreeBeat(e: engine_t): beat_t;
begin
  for b: beat_t do
    if !eng[e].beat_busy[b] then return b; end;
  end;
  error "no free beat";
end;

function HasFreeBeat(e: engine_t): boolean;
begin
  return exists b: beat_t do !eng[e].beat_busy[b] end;
end;

function FreeSlot(e: engine_t): slot_t;
begin
  for s: slot_t do
    if !eng[e].track[s].valid then return s; end;
  end;
  error "no free tracking entry";
end;

function FreePid(e: engine_t): pid_t;
begin
  for p: pid_t do
    if !eng[e].pid_live[p] then return p; end;
  end;
  error "no free write id";
end;

function HasFreePid(e: engine_t): boolean;
begin
  return exists p: pid_t do !eng[e].pid_live[p] end;
end;

function RxPostedOn(e: engine_t; c: cport_t): 0..RX_POSTED;
var n: 0..RX_POSTED;
begin
  n := 0;
  for i := 0 to RX_POSTED - 1 do
    if i < eng[e].rxp_count then
      if eng[e].rxp[i].cport = c then n := n + 1; end;
    end;
  end;
  return n;
end;

function RxNpOn(e: engine_t; c: cport_t): 0..RX_NP;
var n: 0..RX_NP;
begin
  n := 0;
  for i := 0 to RX_NP - 1 do
    if i < eng[e].rxnp_count then
      if eng[e].rxnp[i].cport = c then n := n + 1; end;
    end;
  end;
  return n;
end;

-- a request or completion for tag t of engine e with generation g is
-- still somewhere between the two hosts
function TagInFlight(e: engine_t; t: tag_t; g: boolean): boolean;
var f: engine_t;
begin
  f := Far(e);
  for i := 0 to LINK_DEPTH - 1 do
    if i < link[e].count then
      if link[e].pdu[i].kind = PDU_NP & link[e].pdu[i].tag = t & link[e].pdu[i].gen = g then return true; end;
    end;
    if i < link[f].count then
      if link[f].pdu[i].kind = PDU_CPL & link[f].pdu[i].tag = t & link[f].pdu[i].gen = g then return true; end;
    end;
  end;
  for i := 0 to RX_NP - 1 do
    if i < eng[f].rxnp_count then
      if eng[f].rxnp[i].tag = t & eng[f].rxnp[i].gen = g then return true; end;
    end;
  end;
  for a: tag_t do
    if eng[f].answer[a].valid then
      if eng[f].answer[a].tag = t & eng[f].answer[a].gen = g then return true; end;
    end;
  end;
  if eng[f].cpl.valid then
    if eng[f].cpl.tag = t & eng[f].cpl.gen = g then return true; end;
  end;
  return false;
end;


-- link
procedure Push(e: engine_t; m: pdu_t);
begin
  assert link[e].count < LINK_DEPTH "link overflow";
  link[e].pdu[link[e].count] := m;
  link[e].count := link[e].count + 1;
end;

procedure Pop(e: engine_t);
begin
  for i := 0 to LINK_DEPTH - 2 do
    if i + 1 < link[e].count then
      link[e].pdu[i] := link[e].pdu[i + 1];
    end;
  end;
  link[e].count := link[e].count - 1;
  undefine link[e].pdu[link[e].count];
end;

-- Every header carries the lowest counter that changed since it was last
-- reported. The round of unchanged counters is left out.
procedure AttachCredit(e: engine_t; var m: pdu_t);
begin
  m.credit_valid := false;
  for k: class_t do
    for c: cport_t do
      if !m.credit_valid & eng[e].granted[k][c] != eng[e].reported[k][c] then
        m.credit_valid := true;
        m.credit_class := k;
        m.credit_cport := c;
        m.credit_total := eng[e].granted[k][c];
        eng[e].reported[k][c] := eng[e].granted[k][c];
      end;
    end;
  end;
end;

function CreditChanged(e: engine_t): boolean;
begin
  return exists k: class_t do exists c: cport_t do
    eng[e].granted[k][c] != eng[e].reported[k][c] end end;
end;

procedure TakeCredit(e: engine_t; m: pdu_t);
begin
  if m.credit_valid then
    eng[e].total[m.credit_class][m.credit_cport] := m.credit_total;
  end;
end;


-- a write of engine e is delivered or lost
procedure Forget(e: engine_t; p: pid_t);
var f: engine_t;
begin
  f := Far(e);
  eng[e].pid_live[p] := false;
  undefine eng[e].pid_cport[p];
  for s: slot_t do
    if eng[e].track[s].valid then eng[e].track[s].before[p] := false; end;
  end;
  if eng[e].cpl.valid then eng[e].cpl.before[p] := false; end;
  for t: tag_t do
    if eng[e].tags[t].state = T_QUEUED then eng[e].tags[t].before[p] := false; end;
    if eng[f].tags[t].state = T_RELEASED then eng[f].tags[t].cpl_before[p] := false; end;
  end;
  for i := 0 to LINK_DEPTH - 1 do
    if i < link[e].count then
      if link[e].pdu[i].kind = PDU_P | link[e].pdu[i].kind = PDU_NP | link[e].pdu[i].kind = PDU_CPL then
        link[e].pdu[i].before[p] := false;
      end;
    end;
  end;
  for i := 0 to RX_POSTED - 1 do
    if i < eng[f].rxp_count then eng[f].rxp[i].before[p] := false; end;
  end;
  for i := 0 to RX_NP - 1 do
    if i < eng[f].rxnp_count then eng[f].rxnp[i].before[p] := false; end;
  end;
end;


-- link reset
function NextSession(s: session_t): session_t;
begin
  if SESSION_NUMBER then return (s + 1) % SESSIONS; end;
  return 1 - s;
end;

function StartWaiting(e: engine_t): boolean;
begin
  return eng[e].lr_pending & eng[e].lr_start;
end;

-- a start of engine e with session s, or an answer to it, is on the link
-- or waits at the far end
function SessionInFlight(e: engine_t; s: session_t): boolean;
var f: engine_t;
begin
  f := Far(e);
  for i := 0 to LINK_DEPTH - 1 do
    if i < link[e].count then
      if link[e].pdu[i].kind = PDU_LR then
        if !link[e].pdu[i].answer & link[e].pdu[i].session = s then return true; end;
      end;
    end;
    if i < link[f].count then
      if link[f].pdu[i].kind = PDU_LR then
        if link[f].pdu[i].answer & link[f].pdu[i].session = s then return true; end;
      end;
    end;
  end;
  if eng[f].lr_pending & !eng[f].lr_start then
    return eng[f].lr_echo = s;
  end;
  return false;
end;

-- Only equality between session numbers matters, so once a start has
-- taken the next number we count every number of engine e from it. This
-- keeps out the copies of a state that differ only in that number, which
-- every retry would add.
procedure Rebase(e: engine_t);
var f: engine_t; d: session_t;
begin
  f := Far(e);
  d := eng[e].session;
  for i := 0 to LINK_DEPTH - 1 do
    if i < link[e].count then
      if link[e].pdu[i].kind = PDU_LR then
        if !link[e].pdu[i].answer then
          link[e].pdu[i].session := (link[e].pdu[i].session + SESSIONS - d) % SESSIONS;
        end;
      end;
    end;
    if i < link[f].count then
      if link[f].pdu[i].kind = PDU_LR then
        if link[f].pdu[i].answer then
          link[f].pdu[i].session := (link[f].pdu[i].session + SESSIONS - d) % SESSIONS;
        end;
      end;
    end;
  end;
  if eng[f].lr_pending & !eng[f].lr_start then
    eng[f].lr_echo := (eng[f].lr_echo + SESSIONS - d) % SESSIONS;
  end;
  eng[e].session := 0;
end;

-- A start that is still waiting to be sent is not turned into an answer,
-- and answers the far end as well. Session bits move at the restart,
-- session numbers only when the start is sent.
procedure StartLinkReset(e: engine_t; send_pdu: boolean; answer: boolean);
begin
  eng[e].in_reset := true;
  eng[e].far_stopped := false;
  eng[e].answered := false;
  eng[e].init_sent := false;
  eng[e].init_received := false;
  if send_pdu then
    if !answer & ANSWERED_LINK_RESET & !SESSION_NUMBER then
      eng[e].session := NextSession(eng[e].session);
    end;
    eng[e].lr_start := !answer | (eng[e].lr_pending & eng[e].lr_start);
    eng[e].lr_pending := true;
  end;
end;

procedure MaybeLeaveLinkReset(e: engine_t);
begin
  if eng[e].init_sent & eng[e].init_received then
    eng[e].in_reset := false;
    eng[e].far_stopped := false;
    eng[e].answered := false;
    eng[e].init_sent := false;
    eng[e].init_received := false;
  end;
end;

-- a link reset started by a register write or by a reset
procedure Trigger(e: engine_t);
begin
  restarts := 0;
  StartLinkReset(e, true, false);
end;

-- Everything that engine e holds is lost but its session. Its host's
-- writes that are already on the link stay live, and its tags come back
-- with generation 0, to be reused only once nothing of that generation is
-- in flight.
procedure CoreReset(e: engine_t; cut: boolean);
var f: engine_t; n: 0..LINK_DEPTH;
begin
  f := Far(e);
  n := link[e].count;
  if cut & n > 0 then
    if link[e].pdu[n - 1].kind = PDU_P then Forget(e, link[e].pdu[n - 1].pid); end;
    link[e].count := n - 1;
    undefine link[e].pdu[n - 1];
  end;

  for s: slot_t do
    if eng[e].track[s].valid then Forget(e, eng[e].track[s].pid); end;
  end;
  for i := 0 to RX_POSTED - 1 do
    if i < eng[e].rxp_count then Forget(f, eng[e].rxp[i].pid); end;
  end;

  for r: rid_t do eng[e].rid_busy[r] := false; end;
  for t: tag_t do
    undefine eng[e].answer[t];
    eng[e].answer[t].valid := false;
    undefine eng[e].tags[t];
    eng[e].tags[t].state := T_FREE;
    eng[e].tags[t].gen := false;
  end;
  for b: beat_t do eng[e].beat_busy[b] := false; end;
  for s: slot_t do
    undefine eng[e].track[s];
    eng[e].track[s].valid := false;
  end;
  undefine eng[e].cpl;
  eng[e].cpl.valid := false;
  for k: class_t do
    for c: cport_t do
      eng[e].total[k][c] := 0;
      eng[e].sent[k][c] := 0;
      eng[e].granted[k][c] := 0;
      eng[e].reported[k][c] := 0;
    end;
  end;
  undefine eng[e].rxp;
  eng[e].rxp_count := 0;
  undefine eng[e].rxnp;
  eng[e].rxnp_count := 0;
  undefine eng[e].release;
  eng[e].release_count := 0;

  StartLinkReset(e, false, false);
  if !KEPT_SESSION then
    eng[e].session := 0;
  end;
  eng[e].lr_pending := false;
  eng[e].lr_start := false;
  eng[e].lr_echo := 0;
  eng[e].lossy := true;
  eng[e].core_reset := true;
end;

-- We grant fresh credit only once the far end has surely stopped sending
-- under the old credit since our last restart.
function MayGrant(e: engine_t): boolean;
begin
  if !MARKED_LINK_RESET then return true; end;
  if ANSWERED_LINK_RESET & FRESH_CREDIT_INIT then return eng[e].answered; end;
  return eng[e].far_stopped;
end;

function LinkUp(): boolean;
begin
  return forall e: engine_t do !eng[e].in_reset & !eng[e].core_reset end;
end;


ruleset e: engine_t do

  -- host issues

  ruleset c: cport_t do
    rule "host write"
      c = e & !eng[e].core_reset & HasFreeBeat(e) & HasFreePid(e) &
      exists s: slot_t do !eng[e].track[s].valid end
    ==>
    var s: slot_t; b: beat_t; p: pid_t;
    begin
      s := FreeSlot(e);
      b := FreeBeat(e);
      p := FreePid(e);
      eng[e].beat_busy[b] := true;
      eng[e].track[s].older := PendingSlots(e);
      eng[e].track[s].valid := true;
      eng[e].track[s].cport := c;
      eng[e].track[s].beat := b;
      eng[e].track[s].pid := p;
      eng[e].track[s].before := LivePids(e);
      eng[e].pid_live[p] := true;
      eng[e].pid_cport[p] := c;
    end;
  end;

  ruleset c: cport_t; r: rid_t; t: tag_t do
    rule "host read"
      HOST_READS & e = READER & !eng[e].core_reset & !eng[e].rid_busy[r] & eng[e].tags[t].state = T_FREE &
      !(exists q: rid_t do q < r & !eng[e].rid_busy[q] end) &
      !(exists u: tag_t do u < t & eng[e].tags[u].state = T_FREE end) &
      !TagInFlight(e, t, !eng[e].tags[t].gen)
    ==>
    begin
      eng[e].rid_busy[r] := true;
      alias g: eng[e].tags[t] do
        g.state := T_QUEUED;
        g.gen := !g.gen;
        g.rid := r;
        g.cport := c;
        g.after := PendingSlotsOn(e, c);
        for u: tag_t do
          g.older[u] := eng[e].tags[u].state = T_QUEUED & eng[e].tags[u].cport = c;
        end;
        g.before := LivePids(e);
      end;
    end;
  end;

  ruleset a: tag_t do
    rule "host completion"
      eng[e].answer[a].valid & !eng[e].cpl.valid & !eng[e].core_reset &
      BeatsHeldByCompletions(e) < CPL_BEATS & HasFreeBeat(e)
    ==>
    var b: beat_t;
    begin
      b := FreeBeat(e);
      eng[e].beat_busy[b] := true;
      alias q: eng[e].cpl; n: eng[e].answer[a] do
        q.valid := true;
        q.cport := n.cport;
        q.tag := n.tag;
        q.gen := n.gen;
        q.data := n.data;
        q.beat := b;
        q.after := PendingSlots(e);
        q.before := LivePids(e);
        undefine n;
        n.valid := false;
      end;
    end;
  end;


  -- transmit

  ruleset s: slot_t do
    rule "send write"
      eng[e].track[s].valid &
      !(exists u: slot_t do eng[e].track[s].older[u] & eng[e].track[u].valid &
          eng[e].track[u].cport = eng[e].track[s].cport end) &
      HasCredit(e, POSTED, eng[e].track[s].cport) &
      !eng[e].in_reset & LinkRoom(e, 1)
    ==>
    var m: pdu_t; c: cport_t;
    begin
      c := eng[e].track[s].cport;
      undefine m;
      m.kind := PDU_P;
      m.cport := c;
      m.pid := eng[e].track[s].pid;
      m.before := eng[e].track[s].before;
      AttachCredit(e, m);
      Push(e, m);
      eng[e].sent[POSTED][c] := Inc(eng[e].sent[POSTED][c]);

      eng[e].beat_busy[eng[e].track[s].beat] := false;
      undefine eng[e].track[s];
      eng[e].track[s].valid := false;
      for u: slot_t do
        if eng[e].track[u].valid then eng[e].track[u].older[s] := false; end;
      end;
      for t: tag_t do
        if eng[e].tags[t].state = T_QUEUED then eng[e].tags[t].after[s] := false; end;
      end;
      if eng[e].cpl.valid then eng[e].cpl.after[s] := false; end;
    end;
  end;

  ruleset t: tag_t do
    rule "send read"
      eng[e].tags[t].state = T_QUEUED &
      Empty(eng[e].tags[t].after) &
      !(exists u: tag_t do eng[e].tags[t].older[u] & eng[e].tags[u].state = T_QUEUED end) &
      HasCredit(e, NONPOSTED, eng[e].tags[t].cport) &
      !eng[e].in_reset & LinkRoom(e, 1)
    ==>
    var m: pdu_t; c: cport_t;
    begin
      alias g: eng[e].tags[t] do
        c := g.cport;
        undefine m;
        m.kind := PDU_NP;
        m.cport := c;
        m.tag := t;
        m.gen := g.gen;
        m.data := g.rid;
        m.before := g.before;
        AttachCredit(e, m);
        Push(e, m);
        eng[e].sent[NONPOSTED][c] := Inc(eng[e].sent[NONPOSTED][c]);
        g.state := T_SENT;
        undefine g.after;
        undefine g.older;
        undefine g.before;
      end;
      for u: tag_t do
        if eng[e].tags[u].state = T_QUEUED then eng[e].tags[u].older[t] := false; end;
      end;
    end;
  end;

  -- completions need no credit and may leave during a link reset
  rule "send completion"
    eng[e].cpl.valid & Empty(eng[e].cpl.after) & !eng[e].core_reset & LinkRoom(e, 1)
  ==>
  var m: pdu_t;
  begin
    alias q: eng[e].cpl do
      undefine m;
      m.kind := PDU_CPL;
      m.cport := q.cport;
      m.tag := q.tag;
      m.gen := q.gen;
      m.data := q.data;
      m.before := q.before;
      AttachCredit(e, m);
      Push(e, m);
      eng[e].beat_busy[q.beat] := false;
      undefine q;
      q.valid := false;
    end;
  end;

  -- a standalone credit T-PDU goes only on an idle link
  rule "send credit"
    CreditChanged(e) & !eng[e].core_reset & link[e].count = 0
  ==>
  var m: pdu_t;
  begin
    undefine m;
    m.kind := PDU_CREDIT;
    AttachCredit(e, m);
    Push(e, m);
  end;


  -- receive

  rule "receive"
    link[Far(e)].count > 0 & !eng[e].lossy & !eng[e].core_reset
  ==>
  var m: pdu_t; f: engine_t;
  begin
    f := Far(e);
    m := link[f].pdu[0];
    Pop(f);

    switch m.kind
    case PDU_P:
      TakeCredit(e, m);
      assert RxPostedOn(e, m.cport) < GRANT "write received without credit";
      eng[e].rxp[eng[e].rxp_count].cport := m.cport;
      eng[e].rxp[eng[e].rxp_count].pid := m.pid;
      eng[e].rxp[eng[e].rxp_count].before := m.before;
      eng[e].rxp_count := eng[e].rxp_count + 1;

    case PDU_NP:
      TakeCredit(e, m);
      assert RxNpOn(e, m.cport) < GRANT "read received without credit";
      eng[e].rxnp[eng[e].rxnp_count].cport := m.cport;
      eng[e].rxnp[eng[e].rxnp_count].tag := m.tag;
      eng[e].rxnp[eng[e].rxnp_count].gen := m.gen;
      eng[e].rxnp[eng[e].rxnp_count].data := m.data;
      eng[e].rxnp[eng[e].rxnp_count].before := m.before;
      eng[e].rxnp_count := eng[e].rxnp_count + 1;

    case PDU_CPL:
      TakeCredit(e, m);
      alias g: eng[e].tags[m.tag] do
        -- not outstanding or wrong generation: dropped and counted
        if g.state = T_SENT & g.gen = m.gen then
          g.state := T_RELEASED;
          g.data := m.data;
          g.cpl_before := m.before;
          eng[e].release[eng[e].release_count] := m.tag;
          eng[e].release_count := eng[e].release_count + 1;
        end;
      end;

    case PDU_CREDIT:
      TakeCredit(e, m);

    case PDU_LR:
      if ANSWERED_LINK_RESET then
        -- A start restarts the link reset here and is answered with its
        -- session. An answer tells us that the far end has stopped, and
        -- with the session of our newest start, once that start has been
        -- sent, that its next credit init is fresh.
        if !m.answer then
          StartLinkReset(e, true, true);
          if !eng[e].lr_start then
            eng[e].lr_echo := m.session;
          end;
          eng[e].far_stopped := true;
          eng[e].answered := true;
        elsif eng[e].in_reset then
          eng[e].far_stopped := true;
          if !SESSION_LINK_RESET |
             (m.session = eng[e].session & !(SESSION_NUMBER & SENT_START & StartWaiting(e))) then
            eng[e].answered := true;
          end;
        end;
      else
        if !eng[e].in_reset then
          StartLinkReset(e, MARKED_LINK_RESET, false);
        end;
        eng[e].far_stopped := true;
      end;

    case PDU_CI:
      if ANSWERED_LINK_RESET & !eng[e].in_reset then
        -- The far end has reset its totals while we send under the
        -- credit before, so we start over.
        assert restarts < RESTARTS "link resets restart each other";
        restarts := restarts + 1;
        StartLinkReset(e, true, false);
      elsif eng[e].in_reset & (eng[e].answered | !ANSWERED_LINK_RESET) then
        for k: class_t do
          for c: cport_t do
            eng[e].total[k][c] := GRANT;
            eng[e].sent[k][c] := 0;
          end;
        end;
        eng[e].init_received := true;
        MaybeLeaveLinkReset(e);
      end;
    end;
  end;


  -- tlp_out: received writes first, then completions and reads in turn

  rule "deliver write"
    eng[e].rxp_count > 0
  ==>
  var f: engine_t; h: rx_posted_t;
  begin
    f := Far(e);
    h := eng[e].rxp[0];
    assert !PassesWrite(f, h.before, h.cport) "write passed an earlier write on its CPort";
    for i := 0 to RX_POSTED - 2 do
      if i + 1 < eng[e].rxp_count then eng[e].rxp[i] := eng[e].rxp[i + 1]; end;
    end;
    eng[e].rxp_count := eng[e].rxp_count - 1;
    undefine eng[e].rxp[eng[e].rxp_count];
    eng[e].granted[POSTED][h.cport] := Inc(eng[e].granted[POSTED][h.cport]);
    Forget(f, h.pid);
  end;

  rule "deliver completion"
    eng[e].rxp_count = 0 & eng[e].release_count > 0
  ==>
  var t: tag_t;
  begin
    t := eng[e].release[0];
    alias g: eng[e].tags[t] do
      assert !PassesAnyWrite(g.cpl_before) "completion passed an earlier write";
      assert eng[e].rid_busy[g.rid] "completion for a read that is not outstanding";
      assert g.data = g.rid "completion data of another read";
      eng[e].rid_busy[g.rid] := false;
      g.state := T_FREE;
      undefine g.rid;
      undefine g.cport;
      undefine g.data;
      undefine g.cpl_before;
    end;
    for i := 0 to TAGS - 2 do
      if i + 1 < eng[e].release_count then eng[e].release[i] := eng[e].release[i + 1]; end;
    end;
    eng[e].release_count := eng[e].release_count - 1;
    undefine eng[e].release[eng[e].release_count];
  end;

  ruleset a: tag_t do
    rule "deliver read"
      eng[e].rxp_count = 0 & eng[e].rxnp_count > 0 & !eng[e].answer[a].valid &
      !(exists u: tag_t do u < a & !eng[e].answer[u].valid end)
    ==>
    var h: rx_np_t;
    begin
      h := eng[e].rxnp[0];
      assert !PassesWrite(Far(e), h.before, h.cport) "read passed an earlier write on its CPort";
      for i := 0 to RX_NP - 2 do
        if i + 1 < eng[e].rxnp_count then eng[e].rxnp[i] := eng[e].rxnp[i + 1]; end;
      end;
      eng[e].rxnp_count := eng[e].rxnp_count - 1;
      undefine eng[e].rxnp[eng[e].rxnp_count];
      eng[e].granted[NONPOSTED][h.cport] := Inc(eng[e].granted[NONPOSTED][h.cport]);
      eng[e].answer[a].valid := true;
      eng[e].answer[a].cport := h.cport;
      eng[e].answer[a].tag := h.tag;
      eng[e].answer[a].gen := h.gen;
      eng[e].answer[a].data := h.data;
    end;
  end;


  -- tags

  ruleset t: tag_t do
    rule "timeout"
      eng[e].tags[t].state = T_SENT
    ==>
    begin
      alias g: eng[e].tags[t] do
        -- Completer Abort goes north
        assert eng[e].rid_busy[g.rid] "timeout of a read that is not outstanding";
        eng[e].rid_busy[g.rid] := false;
        g.state := T_QUARANTINE;
        undefine g.rid;
        undefine g.cport;
      end;
    end;

    rule "quarantine ends"
      eng[e].tags[t].state = T_QUARANTINE
    ==>
    begin
      eng[e].tags[t].state := T_FREE;
    end;
  end;


  -- link reset

  rule "link reset by register"
    ALL_RESETS & (BOTH_ENGINES_RESET | e = 0) & resets_left > 0 & !eng[e].in_reset
  ==>
  begin
    resets_left := resets_left - 1;
    Trigger(e);
  end;

  -- Words arriving in a lane reset are lost until the next alignment beat.
  rule "lane reset"
    ALL_RESETS & (BOTH_ENGINES_RESET | e = 0) & resets_left > 0 & !eng[e].core_reset
  ==>
  begin
    resets_left := resets_left - 1;
    eng[e].lossy := true;
    if ANSWERED_LINK_RESET | !eng[e].in_reset then
      Trigger(e);
    end;
  end;

  ruleset cut: boolean do
    rule "core reset"
      ((ALL_RESETS & (BOTH_ENGINES_RESET | e = 0)) | e = READER) & resets_left > 0 & !eng[e].core_reset
    ==>
    begin
      resets_left := resets_left - 1;
      CoreReset(e, cut);
    end;
  end;

  -- The receive lanes stay lossy until the far end's next alignment beat.
  rule "core reset ends"
    eng[e].core_reset
  ==>
  begin
    eng[e].core_reset := false;
    Trigger(e);
  end;

  -- The deskew drops every word until it has settled after a flush, and
  -- a link-reset T-PDU with its alignment beat is lost like any other.
  rule "lose"
    eng[e].lossy & link[Far(e)].count > 0
  ==>
  var m: pdu_t;
  begin
    m := link[Far(e)].pdu[0];
    Pop(Far(e));
    if m.kind = PDU_P then Forget(Far(e), m.pid); end;
  end;

  -- also the beat ahead of a link-reset T-PDU that is kept
  rule "periodic alignment"
    eng[e].lossy & !eng[e].core_reset
  ==>
  begin
    eng[e].lossy := false;
  end;

  -- The retry timer outlasts the link latency and the wait of a link-reset
  -- T-PDU for its slot, so it expires only when neither end has one waiting
  -- and both directions are empty. It has no budget, because the link can
  -- need it after the last reset.
  rule "retry"
    RETRY & ANSWERED_LINK_RESET & eng[e].in_reset & !eng[e].answered &
    !eng[e].core_reset & !eng[e].lr_pending & !eng[Far(e)].lr_pending &
    link[e].count = 0 & link[Far(e)].count = 0
  ==>
  begin
    StartLinkReset(e, true, false);
  end;

  -- an alignment beat goes ahead of it
  rule "send link reset"
    eng[e].lr_pending & LinkRoom(e, 1)
  ==>
  var m: pdu_t;
  begin
    undefine m;
    m.kind := PDU_LR;
    m.answer := !eng[e].lr_start;
    if eng[e].lr_start then
      -- A core reset that clears the number brings old numbers back on
      -- purpose, so without KEPT_SESSION numbers are neither checked nor
      -- counted from the newest one.
      if SESSION_NUMBER & ANSWERED_LINK_RESET then
        if KEPT_SESSION then
          assert !SessionInFlight(e, NextSession(eng[e].session)) "session number reused while in flight";
        end;
        eng[e].session := NextSession(eng[e].session);
        if KEPT_SESSION then Rebase(e); end;
      end;
      m.session := eng[e].session;
    else
      m.session := eng[e].lr_echo;
    end;
    Push(e, m);
    eng[e].lr_pending := false;
    eng[e].lr_start := false;
    eng[e].lr_echo := 0;
  end;

  rule "send credit init"
    eng[e].in_reset & !eng[e].init_sent & !eng[e].lr_pending & !eng[e].core_reset &
    MayGrant(e) &
    eng[e].rxp_count = 0 & eng[e].rxnp_count = 0 & LinkRoom(e, 1)
  ==>
  var m: pdu_t;
  begin
    for k: class_t do
      for c: cport_t do
        eng[e].granted[k][c] := GRANT;
        eng[e].reported[k][c] := GRANT;
      end;
    end;
    undefine m;
    m.kind := PDU_CI;
    Push(e, m);
    eng[e].init_sent := true;
    MaybeLeaveLinkReset(e);
  end;

end;


-- Power-up: both engines are in a core reset that overlaps a reset of all
-- four lanes, which clears their sessions. No later reset does so.
startstate
begin
  for e: engine_t do
    undefine eng[e];
    undefine link[e];
    link[e].count := 0;
    for r: rid_t do eng[e].rid_busy[r] := false; end;
    for t: tag_t do
      eng[e].answer[t].valid := false;
      eng[e].tags[t].state := T_FREE;
      eng[e].tags[t].gen := false;
    end;
    for b: beat_t do eng[e].beat_busy[b] := false; end;
    for s: slot_t do eng[e].track[s].valid := false; end;
    eng[e].cpl.valid := false;
    for k: class_t do
      for c: cport_t do
        eng[e].total[k][c] := 0;
        eng[e].sent[k][c] := 0;
        eng[e].granted[k][c] := 0;
        eng[e].reported[k][c] := 0;
      end;
    end;
    eng[e].rxp_count := 0;
    eng[e].rxnp_count := 0;
    eng[e].release_count := 0;
    eng[e].in_reset := true;
    eng[e].session := 0;
    eng[e].lr_pending := false;
    eng[e].lr_start := false;
    eng[e].lr_echo := 0;
    eng[e].far_stopped := false;
    eng[e].answered := false;
    eng[e].init_sent := false;
    eng[e].init_received := false;
    eng[e].lossy := true;
    eng[e].core_reset := true;
    for p: pid_t do eng[e].pid_live[p] := false; end;
  end;
  resets_left := RESETS;
  restarts := 0;
end;


-- staging beats: one owner each, none lost
invariant "beat ownership"
  forall e: engine_t do forall b: beat_t do
    eng[e].beat_busy[b] =
      ((exists s: slot_t do eng[e].track[s].valid & eng[e].track[s].beat = b end) |
       (eng[e].cpl.valid & eng[e].cpl.beat = b))
    &
    !(eng[e].cpl.valid & eng[e].cpl.beat = b &
      exists s: slot_t do eng[e].track[s].valid & eng[e].track[s].beat = b end)
    &
    forall s: slot_t do forall u: slot_t do
      (s != u & eng[e].track[s].valid & eng[e].track[u].valid) -> eng[e].track[s].beat != eng[e].track[u].beat
    end end
  end end;

-- a read id is busy exactly while its tag is queued, sent or released
invariant "tag ownership"
  forall e: engine_t do forall r: rid_t do
    eng[e].rid_busy[r] =
      exists t: tag_t do
        (eng[e].tags[t].state = T_QUEUED | eng[e].tags[t].state = T_SENT |
         eng[e].tags[t].state = T_RELEASED) & eng[e].tags[t].rid = r
      end
    &
    forall t: tag_t do forall u: tag_t do
      (t != u & (eng[e].tags[t].state = T_QUEUED | eng[e].tags[t].state = T_SENT |
                 eng[e].tags[t].state = T_RELEASED) &
                (eng[e].tags[u].state = T_QUEUED | eng[e].tags[u].state = T_SENT |
                 eng[e].tags[u].state = T_RELEASED)) -> eng[e].tags[t].rid != eng[e].tags[u].rid
    end end
  end end;

invariant "completion beats"
  forall e: engine_t do BeatsHeldByCompletions(e) <= CPL_BEATS end;

-- With resets and register writes left out from some point on, both
-- engines leave their link resets.
liveness "link comes back up"
  !LINK_LIVENESS | LinkUp();
