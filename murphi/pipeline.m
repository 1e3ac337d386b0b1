-- ===========================================================================
-- pipeline.m   operand read pipeline, fill buffer and copies
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- One thread, one word (registers 0 and 1) in each copy and in bank A, a
-- fill buffer of two entries. Data is one bit a register, X is value 2.

const
  FB:   2;
  X:    2;

  -- The bank path (port A on bank A with write-backs) and the read-transfer
  -- path (both ports on their copies with fills and drains) share only the
  -- output select, so each run checks one of them.
  BANK_PATH: false;

type
  half_t:  0..1;
  bit_t:   0..1;
  value_t: 0..2;
  drain_t: 0..2;
  port_t:  0..1;          -- 0: port A (bank A, copy A), 1: port B (copy B)

  entry_t: record
    data:   array [half_t] of bit_t;
    latest: boolean;
    done:   array [port_t] of drain_t;   -- halves written into each copy
  end;

  -- after edge 1
  stage1_t: record
    valid:  boolean;
    xfer:   boolean;
    reg:    half_t;
    expect: bit_t;
  end;

  -- after edge 2
  stage2_t: record
    valid:  boolean;
    xfer:   boolean;
    reg:    half_t;
    sram:   value_t;
    hit:    boolean;
    hdata:  bit_t;
    bypass: boolean;
    bdata:  bit_t;
    expect: bit_t;
  end;

  wb_t: record
    valid: boolean;
    reg:   half_t;
    data:  bit_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  copy:    array [port_t] of array [half_t] of bit_t;
  bank:    array [half_t] of bit_t;
  model:   array [half_t] of bit_t;     -- bank A as the specification sees it
  fb_cnt:  0..FB;
  fb:      array [0..FB-1] of entry_t;  -- oldest first
  s1:      array [port_t] of stage1_t;
  s2:      array [port_t] of stage2_t;
  wbq:     wb_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

procedure clear_s1(p: port_t);
begin
  s1[p].valid := false;
  undefine s1[p].xfer;
  undefine s1[p].reg;
  undefine s1[p].expect;
end;

procedure clear_s2(p: port_t);
begin
  s2[p].valid := false;
  undefine s2[p].xfer;
  undefine s2[p].reg;
  undefine s2[p].sram;
  undefine s2[p].hit;
  undefine s2[p].hdata;
  undefine s2[p].bypass;
  undefine s2[p].bdata;
  undefine s2[p].expect;
end;

-- read-transfer value by the specification: youngest fill, else the copy
function rtf_value(p: port_t; r: half_t): bit_t;
var v: bit_t;
begin
  v := copy[p][r];
  for i := 0 to FB-1 do
    if i < fb_cnt then
      v := fb[i].data[r];
    end;
  end;
  return v;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "after reset"
begin
  for p: port_t do
    for h: half_t do
      copy[p][h] := 0;
    end;
    clear_s1(p);
    clear_s2(p);
  end;
  for h: half_t do
    bank[h] := 0;
    model[h] := 0;
  end;
  fb_cnt := 0;
  undefine fb;
  wbq.valid := false;
  undefine wbq.reg;
  undefine wbq.data;
end;

-- ---------------------------------------------------------------------------
-- One core edge
-- ---------------------------------------------------------------------------

-- Port A: 0 idle, 1..2 bank A register 0..1, 3..4 copy A register 0..1.
-- Port B: 0 idle, 1..2 copy B register 0..1.
-- Write-back: 0 none, 1..4 bank A register (w-1)/2 with data (w-1)%2.
-- Fills: nf beats, data d0 and d1 (bit h of d is register h).

ruleset ra: 0..4; rb: 0..2; w: 0..4; nf: 0..2; d0: 0..3; d1: 0..3 do
  rule "core edge"
    fb_cnt + nf <= FB & (nf >= 1 | d0 = 0) & (nf >= 2 | d1 = 0)
    & (nf < 1 | d0 = 1 | d0 = 2) & (nf < 2 | d1 = 1 | d1 = 2)
    & (BANK_PATH -> (ra <= 2 & rb = 0 & nf = 0))
    & (!BANK_PATH -> (ra = 0 | ra >= 3) & w = 0)
  ==>
  var
    out:    value_t;
    reads:  array [port_t] of boolean;
    n:      0..FB;
    h:      half_t;
    r:      half_t;
    xfer:   boolean;
    valid:  boolean;
    d:      0..3;
  begin

    -- edge 3: select into the output register, checked against the table
    for p: port_t do
      if s2[p].valid then
        if s2[p].xfer & s2[p].hit then
          out := s2[p].hdata;
        elsif !s2[p].xfer & s2[p].bypass then
          out := s2[p].bdata;
        else
          out := s2[p].sram;
        end;
        assert out != X "read returns X";
        assert out = s2[p].expect "read returns a value the tables do not allow";
      end;
    end;

    -- edge 2: SRAM read, fill-buffer search, bypass compare
    for p: port_t do
      reads[p] := s1[p].valid & s1[p].xfer;
      if s1[p].valid then
        s2[p].valid := true;
        s2[p].xfer := s1[p].xfer;
        s2[p].reg := s1[p].reg;
        s2[p].expect := s1[p].expect;
        if s1[p].xfer then
          s2[p].sram := copy[p][s1[p].reg];
          -- flat AND-OR search over the latest bits
          s2[p].hit := false;
          s2[p].hdata := 0;
          for i := 0 to FB-1 do
            if i < fb_cnt then
              if fb[i].latest then
                s2[p].hit := true;
                if fb[i].data[s1[p].reg] = 1 then
                  s2[p].hdata := 1;
                end;
              end;
            end;
          end;
          if !s2[p].hit then
            undefine s2[p].hdata;
          end;
          undefine s2[p].bypass;
          undefine s2[p].bdata;
        else
          -- masked half-word write at this edge: X under the mask
          if wbq.valid & wbq.reg = s1[p].reg then
            s2[p].sram := X;
          else
            s2[p].sram := bank[s1[p].reg];
          end;
          s2[p].bypass := wbq.valid & wbq.reg = s1[p].reg;
          if s2[p].bypass then
            s2[p].bdata := wbq.data;
          else
            undefine s2[p].bdata;
          end;
          undefine s2[p].hit;
          undefine s2[p].hdata;
        end;
      else
        clear_s2(p);
      end;
    end;

    -- edge 2: write-back into bank A
    if wbq.valid then
      bank[wbq.reg] := wbq.data;
    end;

    -- drains: one half a copy, in order, only when the port does not read
    for p: port_t do
      if !reads[p] then
        n := 0;
        for i := 0 to FB-1 do
          if n = 0 & i < fb_cnt then
            if fb[i].done[p] < 2 then
              assert !reads[p] "copy read and written at one edge";
              h := fb[i].done[p];
              copy[p][h] := fb[i].data[h];
              fb[i].done[p] := fb[i].done[p] + 1;
              n := 1;
            end;
          end;
        end;
      end;
    end;

    -- free entries that both copies hold
    while fb_cnt > 0 & fb[0].done[0] = 2 & fb[0].done[1] = 2 do
      for i := 0 to FB-2 do
        fb[i] := fb[i+1];
      end;
      undefine fb[FB-1];
      fb_cnt := fb_cnt - 1;
    end;

    -- fills: push0 older than push1
    for k := 0 to 1 do
      if k < nf then
        for i := 0 to FB-1 do
          if i < fb_cnt then
            fb[i].latest := false;
          end;
        end;
        if k = 0 then d := d0; else d := d1; end;
        fb[fb_cnt].data[0] := d % 2;
        fb[fb_cnt].data[1] := d / 2;
        fb[fb_cnt].latest := true;
        fb[fb_cnt].done[0] := 0;
        fb[fb_cnt].done[1] := 0;
        fb_cnt := fb_cnt + 1;
      end;
    end;

    -- edge 1: write-back registered, specification's bank updated
    if w > 0 then
      wbq.valid := true;
      wbq.reg := (w - 1) / 2;
      wbq.data := (w - 1) % 2;
      model[wbq.reg] := wbq.data;
    else
      wbq.valid := false;
      undefine wbq.reg;
      undefine wbq.data;
    end;

    -- edge 1: addresses registered with the value the tables require
    for p: port_t do
      if p = 0 then
        valid := ra > 0;
        xfer := ra >= 3;
        r := (ra + 1) % 2;
      else
        valid := rb > 0;
        xfer := true;
        r := (rb + 1) % 2;
      end;
      if valid then
        s1[p].valid := true;
        s1[p].xfer := xfer;
        s1[p].reg := r;
        if xfer then
          s1[p].expect := rtf_value(p, r);
        else
          s1[p].expect := model[r];
        end;
      else
        clear_s1(p);
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "one entry holds the latest bit"
  fb_cnt > 0 ->
    ((fb[fb_cnt-1].latest)
     & forall i: 0..FB-1 do (i < fb_cnt - 1) -> !fb[i].latest end);

invariant "each copy drains in order"
  forall p: port_t do
    forall i: 0..FB-2 do
      (i + 1 < fb_cnt) -> (fb[i+1].done[p] = 0 | fb[i].done[p] = 2)
    end
  end;

invariant "only entries not yet held by both copies stay"
  fb_cnt > 0 -> !(fb[0].done[0] = 2 & fb[0].done[1] = 2);

invariant "copies agree once the fill buffer is empty"
  fb_cnt = 0 -> forall h: half_t do copy[0][h] = copy[1][h] end;

liveness "fill buffer drains" fb_cnt = 0;
