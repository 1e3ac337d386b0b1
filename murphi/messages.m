-- ===========================================================================
-- messages.m   push and pull credit links with resets
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and protocol options
-- ---------------------------------------------------------------------------

const
  NB:        2;       -- push buses
  NT:        1;       -- threads
  FB:        2;       -- fill-buffer entries (FILL_ENTRIES)
  IQD:       1;       -- ingress queue depth (INGRESS_DEPTH)
  PRD:       1;       -- PULL_REQ_DEPTH
  PBD:       1;       -- PULL_BEAT_DEPTH
  RESETS:    2;       -- reset episodes in one trace

  -- push and pull traffic are checked in separate runs
  PUSH:      true;
  PULL:      false;

  -- A reset input is held low until every path behind it has asserted.
  MIN_WIDTH: true;

  -- The core reset clears the core-side pointers of the crossing FIFOs and
  -- the freed-entry counter (true), or only stalls them until the link
  -- reset seen in core_clk clears them (false).
  CORE_CLEARS_POINTERS: false;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  bus_t:    0..NB-1;
  thread_t: 0..NT-1;
  len_t:    1..2;
  mod4_t:   0..3;
  tag_t:    0..1;
  fifo_t:   0..3;      -- 0, 1: fill FIFOs; 2: pull request; 3: pull reply
  phase_t:  enum { WAIT, ON, DONE };
  episode_t: enum { NONE, CORE, BUS };
  grant_t:  enum { G_WAIT, G_GRANT, G_RUN };

  beat_t: record
    thread: thread_t;
    second: boolean;
    last:   boolean;
  end;

  entry_t: record
    thread: thread_t;
    bus:    bus_t;
  end;

  chan_t: record
    cnt:   0..FB;
    beats: array [0..FB-1] of beat_t;
  end;

  iq_t: record
    cnt:   0..IQD;
    beats: array [0..IQD-1] of beat_t;
  end;

  request_t: record
    active: boolean;
    thread: thread_t;
    len:    len_t;
    sent:   0..1;
  end;

  slot_t: record
    full: boolean;
    tag:  tag_t;
  end;

  pointers_t: record
    wzero: boolean;    -- write pointer at its reset value
    rzero: boolean;    -- read pointer at its reset value
    split: boolean;    -- one side reset while the other had moved
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- reset episode
  episode:     episode_t;
  raw_low:     boolean;
  ph_core:     phase_t;     -- partition core side
  ph_link:     phase_t;     -- link logic, partition bus side, top bus logic
  ph_sync:     phase_t;     -- link reset seen in core_clk
  resets_left: 0..RESETS;

  -- push senders and ingress queues
  s_cred:   array [bus_t] of 0..IQD;
  s_req:    array [bus_t] of request_t;
  iq:       array [bus_t] of iq_t;
  iq_grant: array [bus_t] of 0..IQD;
  iq_ret:   array [bus_t] of 0..IQD;
  open:     array [bus_t] of boolean;
  discard:  array [bus_t] of boolean;

  -- shared partition counter and fill path
  cnt:      0..FB;
  cret:     0..FB;
  chan:     array [bus_t] of chan_t;
  ptr:      array [fifo_t] of pointers_t;
  g_mode:   grant_t;
  g_left:   0..FB;
  base:     mod4_t;
  idle_s:   boolean;
  count_s:  mod4_t;
  fb_cnt:   0..FB;
  fb:       array [0..FB-1] of entry_t;
  freed:    mod4_t;

  -- ghost: first beat of the open request on a bus written, nothing lost since
  first_in: array [bus_t] of boolean;

  -- pull path
  c_cred:   0..IQD;
  c_busy:   boolean;
  c_tag:    tag_t;
  c_next:   tag_t;
  c_grant:  0..1;
  ccnt:     0..1;
  pq:       slot_t;
  pq_grant: 0..IQD;
  pq_ret:   0..IQD;
  rcnt:     0..PRD;
  rret:     0..PRD;
  r_grant:  0..PRD;
  prq:      slot_t;
  prp:      slot_t;
  pb_cred:  0..PBD;
  cq:       slot_t;
  cq_grant: 0..PBD;
  cq_ret:   0..PBD;

-- ---------------------------------------------------------------------------
-- Reset levels
-- ---------------------------------------------------------------------------

function core_rst(): boolean;
begin
  return episode = CORE & ph_core = ON;
end;

function link_rst(): boolean;
begin
  return episode != NONE & ph_link = ON;
end;

function top_bus_rst(): boolean;
begin
  return episode = BUS & ph_link = ON;
end;

function sender_rst(): boolean;
begin
  return episode = BUS & raw_low;
end;

function fifo_core_rst(): boolean;
begin
  return core_rst() | (episode != NONE & ph_sync = ON);
end;

-- consumer counts pull_credit only once the top is out of reset (edge 7)
function top_bus_ready(): boolean;
begin
  return !(episode = BUS & ph_link != DONE);
end;

-- ---------------------------------------------------------------------------
-- Crossing FIFO pointers
-- ---------------------------------------------------------------------------

procedure reset_writer(f: fifo_t);
begin
  ptr[f].wzero := true;
  ptr[f].split := !ptr[f].rzero;
end;

procedure reset_reader(f: fifo_t);
begin
  ptr[f].rzero := true;
  ptr[f].split := !ptr[f].wzero;
end;

-- ---------------------------------------------------------------------------
-- Queues
-- ---------------------------------------------------------------------------

procedure chan_clear(b: bus_t);
begin
  if chan[b].cnt > 0 then
    first_in[b] := false;
  end;
  chan[b].cnt := 0;
  undefine chan[b].beats;
end;

procedure chan_pop(b: bus_t);
begin
  for i := 0 to FB-2 do
    chan[b].beats[i] := chan[b].beats[i+1];
  end;
  undefine chan[b].beats[FB-1];
  chan[b].cnt := chan[b].cnt - 1;
end;

procedure iq_clear(b: bus_t);
begin
  if iq[b].cnt > 0 then
    first_in[b] := false;
  end;
  iq[b].cnt := 0;
  undefine iq[b].beats;
end;

procedure iq_pop(b: bus_t);
begin
  for i: 0..IQD-1 do
    if i < IQD-1 then
      iq[b].beats[i] := iq[b].beats[i+1];
    end;
  end;
  undefine iq[b].beats[iq[b].cnt-1];
  iq[b].cnt := iq[b].cnt - 1;
end;

procedure slot_clear(var s: slot_t);
begin
  s.full := false;
  undefine s.tag;
end;

-- Only differences of the three counts matter once the core reset leaves
-- them alone, so they are kept relative to base.
procedure normalize();
begin
  if !CORE_CLEARS_POINTERS & g_mode != G_WAIT then
    freed := (freed + 4 - base) % 4;
    count_s := (count_s + 4 - base) % 4;
    base := 0;
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset actions
-- ---------------------------------------------------------------------------

procedure core_side_reset();
begin
  fb_cnt := 0;
  undefine fb;
  for b: bus_t do
    first_in[b] := false;
  end;
  if CORE_CLEARS_POINTERS then
    freed := 0;
    reset_reader(0);
    reset_reader(1);
    reset_reader(2);
    reset_writer(3);
  end;
end;

procedure sync_reset();
begin
  freed := 0;
  reset_reader(0);
  reset_reader(1);
  reset_reader(2);
  reset_writer(3);
end;

procedure link_reset();
begin
  -- top link logic
  cnt := 0;
  cret := 0;
  rcnt := 0;
  rret := 0;
  slot_clear(cq);
  cq_grant := PBD;
  cq_ret := 0;

  -- partition bus side
  for b: bus_t do
    chan_clear(b);
    reset_writer(b);
  end;
  reset_writer(2);
  reset_reader(3);
  slot_clear(prq);
  slot_clear(prp);
  g_mode := G_WAIT;
  undefine g_left;
  undefine base;
  idle_s := false;
  count_s := 0;
  r_grant := PRD;
  pb_cred := 0;

  -- requests open across a core reset are discarded at the ingress queue
  if episode = CORE then
    for b: bus_t do
      discard[b] := discard[b] | open[b];
      open[b] := false;
    end;
  end;
end;

procedure top_bus_reset();
begin
  for b: bus_t do
    iq_clear(b);
    iq_grant[b] := IQD;
    iq_ret[b] := 0;
    open[b] := false;
    discard[b] := false;
  end;
  slot_clear(pq);
  pq_grant := IQD;
  pq_ret := 0;
  ccnt := 0;
end;

procedure sender_reset();
begin
  for b: bus_t do
    s_cred[b] := 0;
    s_req[b].active := false;
    undefine s_req[b].thread;
    undefine s_req[b].len;
    undefine s_req[b].sent;
  end;
  c_cred := 0;
  c_busy := false;
  undefine c_tag;
  c_grant := 1;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "power-on"
begin
  episode := NONE;
  raw_low := false;
  undefine ph_core;
  undefine ph_link;
  undefine ph_sync;
  resets_left := RESETS;

  for f: fifo_t do
    ptr[f].wzero := true;
    ptr[f].rzero := true;
    ptr[f].split := false;
  end;
  fb_cnt := 0;
  undefine fb;
  freed := 0;
  idle_s := false;
  for b: bus_t do
    first_in[b] := false;
  end;
  c_next := 0;
  for b: bus_t do
    iq[b].cnt := 0;
    chan[b].cnt := 0;
  end;

  sender_reset();
  top_bus_reset();
  link_reset();
end;

-- ---------------------------------------------------------------------------
-- Reset episodes, one domain at a time
-- ---------------------------------------------------------------------------

rule "core reset asserted"
  episode = NONE & resets_left > 0
==>
begin
  episode := CORE;
  raw_low := true;
  ph_core := WAIT;
  ph_link := WAIT;
  ph_sync := WAIT;
  resets_left := resets_left - 1;
end;

rule "bus reset asserted"
  episode = NONE & resets_left > 0
==>
begin
  episode := BUS;
  raw_low := true;
  ph_core := DONE;
  ph_link := WAIT;
  ph_sync := WAIT;
  resets_left := resets_left - 1;
  sender_reset();
end;

rule "core side enters reset"
  episode = CORE & ph_core = WAIT
==>
begin
  ph_core := ON;
  core_side_reset();
end;

rule "link enters reset"
  episode != NONE & ph_link = WAIT
==>
begin
  ph_link := ON;
  if episode = BUS then
    top_bus_reset();
  end;
  link_reset();
end;

rule "link reset reaches core_clk"
  episode != NONE & ph_sync = WAIT & ph_link != WAIT
==>
begin
  ph_sync := ON;
  sync_reset();
end;

rule "reset input released"
  episode != NONE & raw_low
  & (MIN_WIDTH -> (ph_core != WAIT & ph_link != WAIT & ph_sync != WAIT))
==>
begin
  raw_low := false;
end;

rule "core side leaves reset"
  episode = CORE & ph_core = ON & !raw_low
==>
begin
  ph_core := DONE;
end;

rule "link leaves reset"
  episode != NONE & ph_link = ON & !raw_low
==>
begin
  ph_link := DONE;
end;

rule "core_clk sees link release"
  episode != NONE & ph_sync = ON & ph_link = DONE
==>
begin
  ph_sync := DONE;
end;

-- A pulse shorter than a synchronizer period is not seen on that path.
rule "short pulse missed by a path"
  !MIN_WIDTH & episode != NONE & !raw_low
  & (ph_core = WAIT | ph_link = WAIT | (ph_sync = WAIT & ph_link = DONE))
==>
begin
  if ph_core = WAIT then ph_core := DONE; end;
  if ph_link = WAIT then ph_link := DONE; end;
  if ph_sync = WAIT & ph_link = DONE then ph_sync := DONE; end;
end;

rule "reset episode ends"
  episode != NONE & !raw_low
  & ph_core = DONE & ph_link = DONE & ph_sync = DONE
==>
begin
  episode := NONE;
  undefine ph_core;
  undefine ph_link;
  undefine ph_sync;
end;

-- ---------------------------------------------------------------------------
-- Push senders
-- ---------------------------------------------------------------------------

ruleset b: bus_t; t: thread_t; l: len_t do
  rule "sender starts a request"
    PUSH & !sender_rst() & !s_req[b].active
  ==>
  begin
    s_req[b].active := true;
    s_req[b].thread := t;
    s_req[b].len := l;
    s_req[b].sent := 0;
  end;
end;

ruleset b: bus_t do
  rule "sender sends a beat"
    !sender_rst() & s_req[b].active & s_cred[b] > 0
  ==>
  var beat: beat_t;
  begin
    assert !top_bus_rst() "push beat accepted by an ingress queue in reset";
    assert iq[b].cnt < IQD "ingress queue overflow";
    beat.thread := s_req[b].thread;
    beat.second := s_req[b].sent = 1;
    beat.last := s_req[b].sent + 1 = s_req[b].len;
    iq[b].beats[iq[b].cnt] := beat;
    iq[b].cnt := iq[b].cnt + 1;
    s_cred[b] := s_cred[b] - 1;
    if beat.last then
      s_req[b].active := false;
      undefine s_req[b].thread;
      undefine s_req[b].len;
      undefine s_req[b].sent;
    else
      s_req[b].sent := 1;
    end;
  end;

  rule "ingress credit reaches sender"
    PUSH & iq_ret[b] > 0
  ==>
  begin
    iq_ret[b] := iq_ret[b] - 1;
    if !sender_rst() then
      assert s_cred[b] < IQD "sender holds more credits than the ingress queue";
      s_cred[b] := s_cred[b] + 1;
    end;
  end;

  rule "ingress queue grants a credit"
    PUSH & iq_grant[b] > 0 & !top_bus_rst()
  ==>
  begin
    iq_grant[b] := iq_grant[b] - 1;
    iq_ret[b] := iq_ret[b] + 1;
  end;

-- ---------------------------------------------------------------------------
-- Ingress head: discard or forward on the shared counter
-- ---------------------------------------------------------------------------

  rule "ingress head discarded"
    iq[b].cnt > 0 & !top_bus_rst() & discard[b]
  ==>
  begin
    first_in[b] := false;
    if iq[b].beats[0].last then
      discard[b] := false;
    end;
    iq_pop(b);
    iq_ret[b] := iq_ret[b] + 1;
  end;

  rule "ingress head forwarded"
    iq[b].cnt > 0 & !top_bus_rst() & !discard[b] & cnt > 0 & !link_rst()
  ==>
  begin
    assert chan[b].cnt < FB "spine or fill FIFO overflow";
    chan[b].beats[chan[b].cnt] := iq[b].beats[0];
    chan[b].cnt := chan[b].cnt + 1;
    ptr[b].wzero := false;
    open[b] := !iq[b].beats[0].last;
    cnt := cnt - 1;
    iq_pop(b);
    iq_ret[b] := iq_ret[b] + 1;
  end;

-- ---------------------------------------------------------------------------
-- Core side: fill FIFO into the fill buffer, wake on the last beat
-- ---------------------------------------------------------------------------

  rule "fill FIFO head written into the fill buffer"
    chan[b].cnt > 0 & !fifo_core_rst()
  ==>
  var beat: beat_t;
  begin
    assert !ptr[b].split "fill FIFO read after a one-sided pointer reset";
    assert fb_cnt < FB "fill buffer overflow";
    beat := chan[b].beats[0];
    chan_pop(b);
    ptr[b].rzero := false;
    fb[fb_cnt].thread := beat.thread;
    fb[fb_cnt].bus := b;
    fb_cnt := fb_cnt + 1;
    if beat.second then
      assert first_in[b] "ready raised for a request that lost a beat";
    end;
    first_in[b] := !beat.last;
  end;
end;

rule "fill buffer frees its oldest entry"
  fb_cnt > 0 & !core_rst()
==>
begin
  for i := 0 to FB-2 do
    fb[i] := fb[i+1];
  end;
  undefine fb[FB-1];
  fb_cnt := fb_cnt - 1;
  freed := (freed + 1) % 4;
  normalize();
end;

-- ---------------------------------------------------------------------------
-- Bus side of the partition: grant after idle, return one credit per free
-- ---------------------------------------------------------------------------

function idle_core(): boolean;
begin
  return !core_rst() & !fifo_core_rst() & fb_cnt = 0
         & chan[0].cnt = 0 & chan[1].cnt = 0;
end;

rule "bus side samples idle and freed count"
  PUSH &  !link_rst() & (idle_s != idle_core() | count_s != freed)
==>
begin
  idle_s := idle_core();
  count_s := freed;
  normalize();
end;

rule "bus side starts the grant"
  PUSH &  !link_rst() & g_mode = G_WAIT & idle_s
==>
begin
  g_mode := G_GRANT;
  g_left := FB;
  base := count_s;
  normalize();
end;

rule "bus side grants a push credit"
  !link_rst() & g_mode = G_GRANT
==>
begin
  assert cret < FB "push credit return pipeline overflow";
  cret := cret + 1;
  g_left := g_left - 1;
  if g_left = 0 then
    g_mode := G_RUN;
    undefine g_left;
  end;
end;

rule "bus side returns a freed credit"
  !link_rst() & g_mode = G_RUN & base != count_s
==>
begin
  assert cret < FB "push credit return pipeline overflow";
  cret := cret + 1;
  base := (base + 1) % 4;
  normalize();
end;

rule "push credit reaches the top counter"
  PUSH &  cret > 0 & !link_rst()
==>
begin
  assert cnt < FB "top counter exceeds the fill buffer";
  cret := cret - 1;
  cnt := cnt + 1;
end;

-- ---------------------------------------------------------------------------
-- Pull path
-- ---------------------------------------------------------------------------

function tag_in_flight(t: tag_t): boolean;
begin
  return (pq.full & pq.tag = t) | (prq.full & prq.tag = t)
       | (prp.full & prp.tag = t) | (cq.full & cq.tag = t);
end;

rule "consumer sends a pull request"
  PULL & !sender_rst() & c_cred > 0 & !c_busy
==>
begin
  assert !top_bus_rst() "pull request accepted by the top in reset";
  assert !pq.full "pull request queue overflow";
  c_busy := true;
  c_tag := c_next;
  c_next := 1 - c_next;
  c_cred := c_cred - 1;
  pq.full := true;
  pq.tag := c_tag;
end;

-- The consumer times out only a request that is really lost.
rule "consumer times out a lost request"
  c_busy & !tag_in_flight(c_tag)
==>
begin
  c_busy := false;
  undefine c_tag;
end;

rule "pull request credit reaches consumer"
  PULL & pq_ret > 0
==>
begin
  pq_ret := pq_ret - 1;
  if !sender_rst() then
    assert c_cred < IQD "consumer holds more credits than the request queue";
    c_cred := c_cred + 1;
  end;
end;

rule "pull request queue grants a credit"
  PULL & pq_grant > 0 & !top_bus_rst()
==>
begin
  pq_grant := pq_grant - 1;
  pq_ret := pq_ret + 1;
end;

rule "pull request forwarded to the partition"
  pq.full & rcnt > 0 & !top_bus_rst() & !link_rst()
==>
begin
  assert !prq.full "partition pull request FIFO overflow";
  prq := pq;
  ptr[2].wzero := false;
  slot_clear(pq);
  rcnt := rcnt - 1;
  pq_ret := pq_ret + 1;
end;

rule "partition grants a request credit"
  PULL & r_grant > 0 & !link_rst()
==>
begin
  assert rret < PRD "request credit pipeline overflow";
  r_grant := r_grant - 1;
  rret := rret + 1;
end;

rule "request credit reaches the top"
  PULL & rret > 0 & !link_rst()
==>
begin
  assert rcnt < PRD "top request counter exceeds the partition";
  rret := rret - 1;
  rcnt := rcnt + 1;
end;

rule "core side reads the write-transfer word"
  prq.full & !prp.full & !fifo_core_rst()
==>
begin
  assert !ptr[2].split "pull request FIFO read after a one-sided pointer reset";
  prp := prq;
  slot_clear(prq);
  ptr[2].rzero := false;
  ptr[3].wzero := false;
end;

rule "partition sends a pull beat"
  prp.full & pb_cred > 0 & !link_rst()
==>
begin
  assert !ptr[3].split "pull reply FIFO read after a one-sided pointer reset";
  assert !cq.full "collection queue overflow";
  cq := prp;
  slot_clear(prp);
  ptr[3].rzero := false;
  pb_cred := pb_cred - 1;
  assert rret < PRD "request credit pipeline overflow";
  rret := rret + 1;
end;

rule "collection queue grants a beat credit"
  PULL & cq_grant > 0 & !link_rst()
==>
begin
  cq_grant := cq_grant - 1;
  cq_ret := cq_ret + 1;
end;

rule "beat credit reaches the partition"
  PULL & cq_ret > 0 & !link_rst()
==>
begin
  assert pb_cred < PBD "partition holds more beat credits than the queue";
  cq_ret := cq_ret - 1;
  pb_cred := pb_cred + 1;
end;

rule "pull beat delivered to the consumer"
  cq.full & ccnt > 0 & !link_rst() & !top_bus_rst()
==>
begin
  -- a consumer in reset ignores the beat and grants again after reset
  if !sender_rst() then
    assert c_busy "pull beat with no request outstanding";
    assert c_tag = cq.tag "pull beat carries another request's tag";
    c_busy := false;
    undefine c_tag;
    c_grant := c_grant + 1;
  end;
  slot_clear(cq);
  cq_grant := cq_grant + 1;
  ccnt := ccnt - 1;
end;

rule "consumer returns a beat credit"
  PULL & c_grant > 0 & !sender_rst() & top_bus_ready()
==>
begin
  assert ccnt = 0 "consumer credit counter overflow";
  c_grant := c_grant - 1;
  ccnt := ccnt + 1;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "crossing FIFO pointers agree while both sides run"
  forall f: fifo_t do
    ptr[f].split -> (link_rst() | fifo_core_rst())
  end;

invariant "push credits never exceed the fill buffer's free space"
  (g_mode != G_WAIT & !link_rst())
  -> cnt + cret + (g_mode = G_GRANT ? g_left : 0)
     + chan[0].cnt + chan[1].cnt + fb_cnt
     + (count_s + 4 - base) % 4 + (freed + 4 - count_s) % 4 <= FB;

invariant "pull credits never exceed the partition's space"
  !link_rst() -> rcnt + rret + r_grant
     + (prq.full ? 1 : 0) + (prp.full ? 1 : 0) <= PRD;

function settled(): boolean;
begin
  return episode = NONE
    & (PUSH ->
        (forall b: bus_t do
           !s_req[b].active & s_cred[b] = IQD & iq[b].cnt = 0
           & iq_grant[b] = 0 & iq_ret[b] = 0 & chan[b].cnt = 0
           & !open[b] & !discard[b]
         end)
        & cnt = FB & cret = 0 & g_mode = G_RUN & fb_cnt = 0
        & base = freed & count_s = freed)
    & (PULL ->
        !c_busy & c_cred = IQD & !pq.full & pq_grant = 0 & pq_ret = 0
        & rcnt = PRD & rret = 0 & r_grant = 0 & !prq.full & !prp.full
        & pb_cred = PBD & !cq.full & cq_grant = 0 & cq_ret = 0 & ccnt = 1);
end;

liveness "traffic drains and every credit returns" settled();
