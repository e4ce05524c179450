-- VARIANT selects a deliberately broken reading for make model-broken
--   0  as specified
--   1  RP omitted against the last response of either kind
--   2  no source markers
--   3  response code of an SP kept across read responses
--   4  a write response returns no beat credits
const
  VARIANT : 0;

  PORTS : 3;
  IDS : 1;
  ADDRS : 2;
  QUEUE_DEPTH : 2;
  MANAGER_OTT : 1;
  OTT_CREDITS : 1;
  BEAT_CREDITS : 2;
  ISSUE_LIMIT : 2;
  ISSUE_LIMIT_1 : 1;

type
  Port : 0..PORTS-1;
  Id : 0..IDS-1;
  Addr : 0..ADDRS-1;
  Beats : 1..2;
  Beat : 0..1;
  BeatCount : 0..2;
  CreditCount : 0..BEAT_CREDITS;
  OttCount : 0..OTT_CREDITS;
  Slot : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  MgrSlot : 0..MANAGER_OTT-1;
  MgrCount : 0..MANAGER_OTT;
  IssueCount : 0..ISSUE_LIMIT;
  SubSlot : 0..OTT_CREDITS-1;

  Class : enum { REQ, RSP };
  Code : enum { OKAY, SLVERR };
  Kind : enum { RP, RD, SP, CO, WA, WD, RA };
  SpKind : enum { STROBE, RCODE, MARKER };
  Step : enum { ADDRESS, CONTROL, DATA };

  -- sub-transaction as its sender means it, carried as a ghost
  Txn : record
    write : boolean;
    src : Port;
    dst : Port;
    id : Id;
    addr : Addr;
    incr : boolean;
    beats : Beats;
    partial0 : boolean;
    partial1 : boolean;
    code0 : Code;
    code1 : Code;
  end;

  Phase : record
    kind : Kind;
    sp : SpKind;
    cls : Class;
    dst : Port;
    src : Port;
    beats : Beats;
    addr : Addr;
    incr : boolean;
    id : Id;
    write : boolean;
    code : Code;
    intent : Txn;
  end;

  NextAddr : record
    valid : boolean;
    addr : Addr;
  end;

  Control : record
    valid : boolean;
    incr : boolean;
    id : Id;
    beats : Beats;
  end;

  ReadRp : record
    valid : boolean;
    id : Id;
    code : Code;
    beats : Beats;
  end;

  LastSent : record
    valid : boolean;
    write : boolean;
    peer : Port;
    id : Id;
    code : Code;
    beats : Beats;
  end;

  PackSlot : record
    active : boolean;
    started : boolean;
    txn : Txn;
    send_address : boolean;
    send_control : boolean;
    step : Step;
    beat : Beat;
    sp_done : boolean;
  end;

  Receive : record
    active : boolean;
    write : boolean;
    src : Port;
    id : Id;
    addr : Addr;
    incr : boolean;
    beats : Beats;
    have_control : boolean;
    got : BeatCount;
    partial0 : boolean;
    partial1 : boolean;
    code0 : Code;
    code1 : Code;
    strobe_pending : boolean;
    code_now : Code;
    intent : Txn;
  end;

  Route : record
    valid : boolean;
    write : boolean;
    dst : Port;
    beats : Beats;
  end;

  Progress : record
    active : boolean;
    write : boolean;
    left : BeatCount;
  end;

  Lock : record
    held : boolean;
    input : Port;
  end;

  LastSource : record
    valid : boolean;
    src : Port;
  end;

  CodeHold : record
    valid : boolean;
    code : Code;
  end;

  Credits : record
    ott : OttCount;
    req_beats : CreditCount;
    rsp_beats : CreditCount;
  end;

  Turn : record
    found : boolean;
    input : Port;
    route : Route;
    header : boolean;
  end;

  MgrEntry : record
    target : Port;
    id : Id;
    write : boolean;
    beats : Beats;
  end;

var
  -- slices, manager side
  mgr_count : array [Port] of MgrCount;
  issued : array [Port] of IssueCount;
  mgr : array [Port] of array [MgrSlot] of MgrEntry;

  -- slices, subordinate side
  sub_count : array [Port] of 0..OTT_CREDITS;
  sub : array [Port] of array [SubSlot] of Txn;
  inbound_req_beats : array [Port] of CreditCount;
  outbound_rsp_beats : array [Port] of CreditCount;

  -- packers
  pack : array [Port] of array [Class] of PackSlot;
  next_wa : array [Port] of array [Port] of NextAddr;
  next_ra : array [Port] of array [Port] of NextAddr;
  last_wctl : array [Port] of array [Port] of Control;
  prev : array [Port] of array [Class] of LastSent;

  -- unpackers
  rx : array [Port] of array [Class] of Receive;
  rx_source : array [Port] of array [Class] of LastSource;
  sp_code : array [Port] of CodeHold;
  rx_wa : array [Port] of array [Port] of NextAddr;
  rx_ra : array [Port] of array [Port] of NextAddr;
  rx_wctl : array [Port] of array [Port] of Control;
  rx_rp : array [Port] of array [Port] of ReadRp;

  -- crossbar
  inq_count : array [Port] of array [Class] of QueueCount;
  inq : array [Port] of array [Class] of array [Slot] of Phase;
  route : array [Port] of array [Class] of Route;
  progress : array [Port] of array [Class] of Progress;
  lock : array [Port] of array [Class] of Lock;
  pointer : array [Port] of array [Class] of Port;
  last_source : array [Port] of array [Class] of LastSource;
  credit : array [Port] of Credits;

-- traffic
function may_issue(s : Port; t : Port; write : boolean) : boolean;
begin
  return (s = 0 & t = 1 & write) | (s != 2 & t = 2);
end;

function issue_limit(s : Port) : IssueCount;
begin
  if s = 0 then
    return ISSUE_LIMIT;
  elsif s = 1 then
    return ISSUE_LIMIT_1;
  else
    return 0;
  endif;
end;

-- outputs that more than one input can request
function contended(o : Port; c : Class) : boolean;
begin
  return (c = REQ & o = 2) | (c = RSP & o = 0);
end;

function class_of(ph : Phase) : Class;
begin
  if ph.kind = SP then
    return ph.cls;
  elsif ph.kind = RP | ph.kind = RD then
    return RSP;
  else
    return REQ;
  endif;
end;

function is_header(ph : Phase) : boolean;
begin
  return ph.kind = WA | ph.kind = RA | ph.kind = CO | ph.kind = RP;
end;

function next_address(a : Addr; beats : Beats) : Addr;
begin
  return (a + beats) % ADDRS;
end;

function partial_of(t : Txn; b : Beat) : boolean;
begin
  return (b = 0 ? t.partial0 : t.partial1);
end;

function code_of(t : Txn; b : Beat) : Code;
begin
  return (b = 0 ? t.code0 : t.code1);
end;

function oldest_phase(i : Port; c : Class) : boolean;
begin
  return inq_count[i][c] > 0;
end;

procedure clear_slot(var p : PackSlot);
begin
  undefine p;
  p.active := false;
end;

procedure clear_rx(var r : Receive);
begin
  undefine r;
  r.active := false;
end;

-- packer: omissions are decided at the first phase of a sub-transaction
procedure start_request(s : Port; var p : PackSlot);
var
  t : Txn;
  same_link : boolean;
  w : Control;
begin
  t := p.txn;
  p.started := true;
  p.step := ADDRESS;
  p.beat := 0;
  p.sp_done := false;
  if t.write then
    p.send_address := !(t.incr & next_wa[s][t.dst].valid
                        & next_wa[s][t.dst].addr = t.addr);
    same_link := prev[s][REQ].valid & prev[s][REQ].write
                 & prev[s][REQ].peer = t.dst
                 & prev[s][REQ].beats = t.beats;
    w := last_wctl[s][t.dst];
    -- CO goes unless the write can go with no header at all
    p.send_control := p.send_address | !same_link | !w.valid
                      | w.incr != t.incr | w.id != t.id | w.beats != t.beats;
  else
    p.send_address := !(t.incr & next_ra[s][t.dst].valid
                        & next_ra[s][t.dst].addr = t.addr);
    p.send_control := true;
  endif;
end;

procedure start_response(s : Port; var p : PackSlot);
var
  t : Txn;
  last : LastSent;
begin
  t := p.txn;
  last := prev[s][RSP];
  p.started := true;
  p.step := ADDRESS;
  p.beat := 0;
  p.sp_done := false;
  p.send_control := false;
  if t.write then
    p.send_address := true;
  elsif VARIANT = 1 then
    p.send_address := !(last.valid & last.peer = t.dst & last.id = t.id
                        & last.code = t.code0 & last.beats = t.beats);
  else
    p.send_address := !(last.valid & !last.write & last.peer = t.dst
                        & last.id = t.id & last.code = t.code0
                        & last.beats = t.beats);
  endif;
end;

procedure header(var ph : Phase; k : Kind; t : Txn);
begin
  ph.kind := k;
  ph.dst := t.dst;
  ph.src := t.src;
  ph.beats := t.beats;
end;

-- packer: next phase of the current sub-transaction, true when it is the last
function make_phase(c : Class; var p : PackSlot; var ph : Phase) : boolean;
var
  t : Txn;
begin
  t := p.txn;
  undefine ph;
  ph.intent := t;
  ph.cls := c;
  if p.step = ADDRESS then
    p.step := CONTROL;
    if p.send_address then
      if c = RSP then
        header(ph, RP, t);
        ph.id := t.id;
        ph.write := t.write;
        ph.code := t.code0;
        return t.write;
      elsif t.write then
        header(ph, WA, t);
        ph.addr := t.addr;
        return false;
      else
        header(ph, RA, t);
        ph.addr := t.addr;
        return false;
      endif;
    endif;
  endif;

  if p.step = CONTROL then
    p.step := DATA;
    if p.send_control then
      header(ph, CO, t);
      ph.incr := t.incr;
      ph.id := t.id;
      ph.write := t.write;
      return !t.write;
    endif;
  endif;

  if t.write & !p.sp_done then
    if partial_of(t, p.beat) then
      ph.kind := SP;
      ph.sp := STROBE;
      p.sp_done := true;
      return false;
    endif;
  endif;
  if !t.write & p.beat > 0 & !p.sp_done then
    if t.code1 != t.code0 then
      ph.kind := SP;
      ph.sp := RCODE;
      ph.code := t.code1;
      p.sp_done := true;
      return false;
    endif;
  endif;
  if t.write then
    ph.kind := WD;
  else
    ph.kind := RD;
  endif;
  p.sp_done := false;
  if p.beat + 1 = t.beats then
    return true;
  endif;
  p.beat := p.beat + 1;
  return false;
end;

-- packer: a sub-transaction has left on the link
procedure sent(s : Port; c : Class; t : Txn);
begin
  undefine prev[s][c];
  prev[s][c].valid := true;
  prev[s][c].write := t.write;
  prev[s][c].peer := t.dst;
  prev[s][c].beats := t.beats;
  if c = RSP then
    prev[s][c].id := t.id;
    prev[s][c].code := t.code0;
  endif;
  if c = REQ & t.write then
    undefine next_wa[s][t.dst];
    next_wa[s][t.dst].valid := t.incr;
    if t.incr then
      next_wa[s][t.dst].addr := next_address(t.addr, t.beats);
    endif;
    last_wctl[s][t.dst].valid := true;
    last_wctl[s][t.dst].incr := t.incr;
    last_wctl[s][t.dst].id := t.id;
    last_wctl[s][t.dst].beats := t.beats;
  endif;
  if c = REQ & !t.write then
    undefine next_ra[s][t.dst];
    next_ra[s][t.dst].valid := t.incr;
    if t.incr then
      next_ra[s][t.dst].addr := next_address(t.addr, t.beats);
    endif;
  endif;
end;

-- crossbar: route of a first phase at the head of an input queue
function first_route(i : Port; c : Class; ph : Phase) : Route;
var
  r : Route;
begin
  undefine r;
  r.valid := true;
  if is_header(ph) then
    r.dst := ph.dst;
    r.beats := ph.beats;
    if ph.kind = CO | ph.kind = RP then
      r.write := ph.write;
    else
      r.write := ph.kind = WA;
    endif;
    return r;
  endif;
  if (c = REQ & (ph.kind = WD | (ph.kind = SP & ph.sp = STROBE)))
     | (c = RSP & ph.kind = RD) then
    if !route[i][c].valid then
      error "headerless first phase with no route";
    endif;
    if route[i][c].write != (c = REQ) then
      error "headerless first phase after a sub-transaction of the other kind";
    endif;
    return route[i][c];
  endif;
  error "unexpected first phase at the input port";
  return r;
end;

function turn(o : Port; c : Class) : Turn;
var
  x : Turn;
  i : Port;
  r : Route;
begin
  undefine x;
  x.found := false;
  for n : Port do
    if !x.found then
      i := (pointer[o][c] + n) % PORTS;
      if oldest_phase(i, c) & !progress[i][c].active then
        r := first_route(i, c, inq[i][c][0]);
        if r.dst = o then
          x.found := true;
          x.input := i;
          x.route := r;
          x.header := is_header(inq[i][c][0]);
        endif;
      endif;
    endif;
  end;
  return x;
end;

function credits_cover(o : Port; r : Route) : boolean;
begin
  if credit[o].ott = 0 then
    return false;
  elsif r.write then
    return credit[o].req_beats >= r.beats;
  else
    return credit[o].rsp_beats >= r.beats;
  endif;
end;

function grantable(o : Port; c : Class) : boolean;
var
  x : Turn;
begin
  x := turn(o, c);
  return x.found & (c = RSP | credits_cover(o, x.route));
end;

-- unpacker: a request is complete at the subordinate side
procedure request_done(o : Port; var r : Receive);
var
  t : Txn;
begin
  t := r.intent;
  assert t.dst = o "request delivered to the wrong port";
  assert r.src = t.src "request attributed to the wrong source";
  assert r.write = t.write & r.id = t.id & r.beats = t.beats
         "restored control differs";
  assert r.addr = t.addr & r.incr = t.incr "restored address differs";
  if t.write then
    assert r.partial0 = t.partial0 "strobes differ";
    if t.beats = 2 then
      assert r.partial1 = t.partial1 "strobes differ";
    endif;
  endif;
  if sub_count[o] = OTT_CREDITS then
    error "request arrived with no OTT entry";
  endif;
  sub[o][sub_count[o]] := t;
  sub_count[o] := sub_count[o] + 1;
  if r.write then
    undefine rx_wa[o][r.src];
    rx_wa[o][r.src].valid := r.incr;
    if r.incr then
      rx_wa[o][r.src].addr := next_address(r.addr, r.beats);
    endif;
    rx_wctl[o][r.src].valid := true;
    rx_wctl[o][r.src].incr := r.incr;
    rx_wctl[o][r.src].id := r.id;
    rx_wctl[o][r.src].beats := r.beats;
  else
    undefine rx_ra[o][r.src];
    rx_ra[o][r.src].valid := r.incr;
    if r.incr then
      rx_ra[o][r.src].addr := next_address(r.addr, r.beats);
    endif;
  endif;
  clear_rx(r);
end;

-- unpacker: a response is complete at the manager side
procedure response_done(s : Port; var r : Receive);
var
  t : Txn;
  found : boolean;
  k : MgrSlot;
begin
  t := r.intent;
  assert t.dst = s "response delivered to the wrong port";
  assert r.src = t.src "response attributed to the wrong source";
  assert r.write = t.write & r.id = t.id & r.beats = t.beats
         "restored response differs";
  assert r.code0 = t.code0 "response code differs";
  if !t.write & t.beats = 2 then
    assert r.code1 = t.code1 "response code differs";
  endif;

  -- ownership and order against the oldest request of the ID
  found := false;
  for j : MgrSlot do
    if !found & j < mgr_count[s] then
      if mgr[s][j].id = r.id then
        found := true;
        k := j;
      endif;
    endif;
  end;
  if !found then
    error "response with no outstanding request";
  endif;
  assert mgr[s][k].target = r.src "response from a port that was not asked";
  assert mgr[s][k].write = r.write & mgr[s][k].beats = r.beats
         "response does not answer the oldest request of its ID";
  for j : MgrSlot do
    if j >= k & j + 1 < mgr_count[s] then
      mgr[s][j] := mgr[s][j + 1];
    endif;
  end;
  mgr_count[s] := mgr_count[s] - 1;
  undefine mgr[s][mgr_count[s]];
  clear_rx(r);
end;

-- unpacker: restore an omitted write control and address
procedure restore_write(o : Port; var r : Receive);
begin
  if !rx_wctl[o][r.src].valid then
    error "write control omitted with none to restore";
  endif;
  r.incr := rx_wctl[o][r.src].incr;
  r.id := rx_wctl[o][r.src].id;
  r.beats := rx_wctl[o][r.src].beats;
  r.have_control := true;
  if isundefined(r.addr) then
    if !rx_wa[o][r.src].valid then
      error "write address omitted with none to restore";
    endif;
    r.addr := rx_wa[o][r.src].addr;
  endif;
end;

-- unpacker: one phase taken from the crossbar
procedure receive(o : Port; ph : Phase);
var
  c : Class;
begin
  c := class_of(ph);
  alias r : rx[o][c] do
    if ph.kind = SP & ph.sp = MARKER then
      if r.active then
        error "source marker inside a sub-transaction";
      endif;
      rx_source[o][c].valid := true;
      rx_source[o][c].src := ph.src;
      return;
    endif;

    -- first phase
    if !r.active then
      undefine r;
      r.active := true;
      r.intent := ph.intent;
      r.got := 0;
      r.have_control := false;
      r.strobe_pending := false;
      if is_header(ph) then
        if ph.dst != o then
          error "header for another port";
        endif;
        r.src := ph.src;
        r.beats := ph.beats;
        rx_source[o][c].valid := true;
        rx_source[o][c].src := ph.src;
      else
        if !rx_source[o][c].valid then
          error "headerless sub-transaction with no known source";
        endif;
        r.src := rx_source[o][c].src;
      endif;
    endif;

    switch ph.kind
    case WA, RA:
      if !isundefined(r.write) then
        error "address phase inside a sub-transaction";
      endif;
      r.write := ph.kind = WA;
      r.addr := ph.addr;

    case CO:
      if r.have_control | r.got > 0 then
        error "unexpected CO";
      endif;
      if isundefined(r.write) then
        r.write := ph.write;
        if ph.write then
          if !rx_wa[o][r.src].valid then
            error "write address omitted with none to restore";
          endif;
          r.addr := rx_wa[o][r.src].addr;
        else
          if !rx_ra[o][r.src].valid then
            error "read address omitted with none to restore";
          endif;
          r.addr := rx_ra[o][r.src].addr;
        endif;
      elsif r.write != ph.write then
        error "CO of the other kind";
      endif;
      r.have_control := true;
      r.incr := ph.incr;
      r.id := ph.id;
      r.beats := ph.beats;
      if !r.write then
        request_done(o, r);
      endif;

    case SP:
      if ph.sp = RCODE then
        if c != RSP | isundefined(r.write) | r.write | r.got = 0 then
          error "response code SP outside a read response";
        endif;
        sp_code[o].valid := true;
        sp_code[o].code := ph.code;
      else
        if c != REQ | r.strobe_pending then
          error "unexpected strobe SP";
        endif;
        if isundefined(r.write) then
          r.write := true;
        endif;
        if !r.write then
          error "strobe SP inside a read";
        endif;
        if !r.have_control then
          restore_write(o, r);
        endif;
        r.strobe_pending := true;
      endif;

    case WD:
      if isundefined(r.write) then
        r.write := true;
      endif;
      if !r.write then
        error "WD inside a read";
      endif;
      if !r.have_control then
        restore_write(o, r);
      endif;
      if r.got = 0 then
        r.partial0 := r.strobe_pending;
      else
        r.partial1 := r.strobe_pending;
      endif;
      r.strobe_pending := false;
      if inbound_req_beats[o] = BEAT_CREDITS then
        error "write beat with no buffer room";
      endif;
      inbound_req_beats[o] := inbound_req_beats[o] + 1;
      r.got := r.got + 1;
      if r.got = r.beats then
        request_done(o, r);
      endif;

    case RP:
      if !isundefined(r.write) then
        error "unexpected RP";
      endif;
      r.write := ph.write;
      r.id := ph.id;
      r.code0 := ph.code;
      if ph.write then
        response_done(o, r);
      else
        rx_rp[o][r.src].valid := true;
        rx_rp[o][r.src].id := ph.id;
        rx_rp[o][r.src].code := ph.code;
        rx_rp[o][r.src].beats := ph.beats;
        r.code_now := ph.code;
      endif;

    case RD:
      if isundefined(r.write) then
        if !rx_rp[o][r.src].valid then
          error "read response header omitted with none to restore";
        endif;
        r.write := false;
        r.id := rx_rp[o][r.src].id;
        r.beats := rx_rp[o][r.src].beats;
        r.code_now := rx_rp[o][r.src].code;
        r.code0 := r.code_now;
      endif;
      if r.write then
        error "RD inside a write";
      endif;
      if r.got = 0 then
        r.code0 := r.code_now;
      else
        if sp_code[o].valid then
          r.code_now := sp_code[o].code;
        endif;
        r.code1 := r.code_now;
      endif;
      r.got := r.got + 1;
      if r.got = r.beats then
        response_done(o, r);
        if VARIANT != 3 then
          undefine sp_code[o];
          sp_code[o].valid := false;
        endif;
      endif;
    else
      error "unexpected phase";
    endswitch;
  end;
end;

-- crossbar: the head phase of input i passes to output o
procedure move_phase(i : Port; o : Port; c : Class);
var
  ph : Phase;
  last : boolean;
begin
  ph := inq[i][c][0];
  for k : Slot do
    if k + 1 < inq_count[i][c] then
      inq[i][c][k] := inq[i][c][k + 1];
    endif;
  end;
  inq_count[i][c] := inq_count[i][c] - 1;
  undefine inq[i][c][inq_count[i][c]];

  last := false;
  alias pr : progress[i][c] do
    if ph.kind = WD | ph.kind = RD then
      assert pr.left > 0 "beat beyond the routed count";
      pr.left := pr.left - 1;
      last := pr.left = 0;
    elsif ph.kind = CO & !pr.write then
      last := true;
    elsif ph.kind = RP & pr.write then
      last := true;
    endif;
    if last then
      if c = RSP then
        -- credits of the responding port return as its response passes
        credit[i].ott := credit[i].ott + 1;
        if pr.write then
          if VARIANT != 4 then
            credit[i].req_beats := credit[i].req_beats + route[i][c].beats;
          endif;
        else
          credit[i].rsp_beats := credit[i].rsp_beats + route[i][c].beats;
        endif;
      endif;
      undefine pr;
      pr.active := false;
      undefine lock[o][c];
      lock[o][c].held := false;
    endif;
  end;
  receive(o, ph);
end;

startstate
begin
  undefine mgr;
  undefine sub;
  undefine inq;
  undefine next_wa;
  undefine next_ra;
  undefine last_wctl;
  undefine prev;
  undefine rx_wa;
  undefine rx_ra;
  undefine rx_wctl;
  undefine rx_rp;
  undefine sp_code;
  undefine rx_source;
  undefine route;
  undefine progress;
  undefine lock;
  undefine last_source;
  for p : Port do
    mgr_count[p] := 0;
    issued[p] := 0;
    sub_count[p] := 0;
    inbound_req_beats[p] := 0;
    outbound_rsp_beats[p] := 0;
    sp_code[p].valid := false;
    for q : Port do
      next_wa[p][q].valid := false;
      next_ra[p][q].valid := false;
      last_wctl[p][q].valid := false;
      rx_wa[p][q].valid := false;
      rx_ra[p][q].valid := false;
      rx_wctl[p][q].valid := false;
      rx_rp[p][q].valid := false;
    end;
    for c : Class do
      clear_slot(pack[p][c]);
      clear_rx(rx[p][c]);
      prev[p][c].valid := false;
      rx_source[p][c].valid := false;
      inq_count[p][c] := 0;
      route[p][c].valid := false;
      progress[p][c].active := false;
      lock[p][c].held := false;
      pointer[p][c] := 0;
      last_source[p][c].valid := false;
    end;
    credit[p].ott := OTT_CREDITS;
    credit[p].req_beats := BEAT_CREDITS;
    credit[p].rsp_beats := BEAT_CREDITS;
  end;
end;

-- manager issues a request; one ID goes to one target at a time
ruleset s : Port; t : Port; write : boolean; id : Id; addr : Addr;
        incr : boolean; beats : Beats do
  rule "issue"
    may_issue(s, t, write)
    & mgr_count[s] < MANAGER_OTT
    & issued[s] < issue_limit(s)
    & !pack[s][REQ].active
    & (write | incr)
    & !(exists j : MgrSlot do j < mgr_count[s]
          & mgr[s][j].id = id & mgr[s][j].target != t end)
  ==>
  var
    x : Txn;
  begin
    undefine x;
    x.write := write;
    x.src := s;
    x.dst := t;
    x.id := id;
    x.addr := addr;
    x.incr := incr;
    x.beats := beats;
    if write then
      -- single beats carry partial strobes, bursts full ones
      x.partial0 := beats = 1;
      if beats = 2 then
        x.partial1 := false;
      endif;
    endif;
    mgr[s][mgr_count[s]].target := t;
    mgr[s][mgr_count[s]].id := id;
    mgr[s][mgr_count[s]].write := write;
    mgr[s][mgr_count[s]].beats := beats;
    mgr_count[s] := mgr_count[s] + 1;
    issued[s] := issued[s] + 1;
    pack[s][REQ].active := true;
    pack[s][REQ].started := false;
    pack[s][REQ].txn := x;
  end;
end;

-- subordinate answers a request, in order per source and ID
ruleset o : Port; k : SubSlot; code0 : Code; code1 : Code do
  rule "respond"
    k < sub_count[o]
    & !pack[o][RSP].active
    & !(exists j : SubSlot do j < k
          & sub[o][j].src = sub[o][k].src & sub[o][j].id = sub[o][k].id end)
    & (!sub[o][k].write | code0 = OKAY)
    & ((sub[o][k].beats = 2 & !sub[o][k].write) | code1 = OKAY)
  ==>
  var
    q : Txn;
    x : Txn;
  begin
    q := sub[o][k];
    undefine x;
    x.write := q.write;
    x.src := o;
    x.dst := q.src;
    x.id := q.id;
    x.beats := q.beats;
    x.code0 := code0;
    if q.beats = 2 & !q.write then
      x.code1 := code1;
    endif;
    if q.write then
      inbound_req_beats[o] := inbound_req_beats[o] - q.beats;
    else
      if outbound_rsp_beats[o] + q.beats > BEAT_CREDITS then
        error "read data with no buffer room";
      endif;
      outbound_rsp_beats[o] := outbound_rsp_beats[o] + q.beats;
    endif;
    for j : SubSlot do
      if j >= k & j + 1 < sub_count[o] then
        sub[o][j] := sub[o][j + 1];
      endif;
    end;
    sub_count[o] := sub_count[o] - 1;
    undefine sub[o][sub_count[o]];
    pack[o][RSP].active := true;
    pack[o][RSP].started := false;
    pack[o][RSP].txn := x;
  end;
end;

-- packer sends the next phase of a class, ready by class at the input port
ruleset s : Port; c : Class do
  rule "send"
    pack[s][c].active & inq_count[s][c] < QUEUE_DEPTH
  ==>
  var
    ph : Phase;
    last : boolean;
  begin
    if !pack[s][c].started then
      if c = REQ then
        start_request(s, pack[s][c]);
      else
        start_response(s, pack[s][c]);
      endif;
    endif;
    last := make_phase(c, pack[s][c], ph);
    inq[s][c][inq_count[s][c]] := ph;
    inq_count[s][c] := inq_count[s][c] + 1;
    if ph.kind = RD then
      outbound_rsp_beats[s] := outbound_rsp_beats[s] - 1;
    endif;
    if last then
      sent(s, c, ph.intent);
      clear_slot(pack[s][c]);
    endif;
  end;
end;

-- allocator: the turn stops at the first requester from the pointer, and a
-- request that its credits do not cover holds the turn and the pointer
ruleset o : Port; c : Class do
  rule "grant"
    !lock[o][c].held & grantable(o, c)
  ==>
  var
    x : Turn;
    i : Port;
    r : Route;
    marker : Phase;
  begin
    x := turn(o, c);
    i := x.input;
    r := x.route;
    if c = REQ then
      credit[o].ott := credit[o].ott - 1;
      if r.write then
        credit[o].req_beats := credit[o].req_beats - r.beats;
      else
        credit[o].rsp_beats := credit[o].rsp_beats - r.beats;
      endif;
    endif;
    route[i][c] := r;
    progress[i][c].active := true;
    progress[i][c].write := r.write;
    if (c = REQ & r.write) | (c = RSP & !r.write) then
      progress[i][c].left := r.beats;
    else
      progress[i][c].left := 0;
    endif;
    if contended(o, c) then
      pointer[o][c] := (i + 1) % PORTS;
    endif;
    lock[o][c].held := true;
    lock[o][c].input := i;
    if VARIANT != 2 & !x.header
       & !(last_source[o][c].valid & last_source[o][c].src = i) then
      undefine marker;
      marker.kind := SP;
      marker.sp := MARKER;
      marker.cls := c;
      marker.src := i;
      receive(o, marker);
    endif;
    last_source[o][c].valid := true;
    last_source[o][c].src := i;
    move_phase(i, o, c);
  end;
end;

-- crossbar: a locked output takes the next phase of its input
ruleset o : Port; c : Class do
  rule "move"
    lock[o][c].held & oldest_phase(lock[o][c].input, c)
  ==>
  begin
    move_phase(lock[o][c].input, o, c);
  end;
end;

invariant "granted requests never exceed the subordinate's OTT"
  forall o : Port do
    credit[o].ott + sub_count[o] <= OTT_CREDITS
  end;

invariant "granted write beats never exceed the inbound request region"
  forall o : Port do
    credit[o].req_beats + inbound_req_beats[o] <= BEAT_CREDITS
  end;

-- every request has been answered; a state with no rule enabled is a deadlock
rule "finished"
  forall s : Port do issued[s] = issue_limit(s) & mgr_count[s] = 0 end
==>
begin
end;
