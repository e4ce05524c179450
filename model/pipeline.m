-- VARIANT selects a deliberately broken reading for make model-broken
--   0  as specified, packer state written as a phase enters the link register
--   1  packer state written when the link accepts the phase
--   2  the turn passes over a request that its credits do not cover
--   3  a refused request still takes the output's last source
--   4  the input port takes its route as a header enters the queue
const
  VARIANT : 0;

  ADDRS : 2;
  QUEUE_DEPTH : 2;
  OTT_CREDITS : 2;
  BEAT_CREDITS : 2;
  LIMIT_0 : 3;
  LIMIT_1 : 2;

type
  Input : 0..1;
  Output : 0..1;
  Addr : 0..ADDRS-1;
  Beats : 1..2;
  Beat : 0..1;
  BeatCount : 0..2;
  CreditCount : 0..BEAT_CREDITS;
  OttCount : 0..OTT_CREDITS;
  Slot : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  IssueCount : 0..LIMIT_0;
  Kind : enum { CO, WA, WD, MARKER };
  Step : enum { ADDRESS, CONTROL, DATA };

  Txn : record
    src : Input;
    dst : Output;
    addr : Addr;
    incr : boolean;
    beats : Beats;
  end;

  Phase : record
    kind : Kind;
    dst : Output;
    src : Input;
    beats : Beats;
    addr : Addr;
    incr : boolean;
    last : boolean;
    intent : Txn;
  end;

  Reg : record
    valid : boolean;
    ph : Phase;
  end;

  PackSlot : record
    active : boolean;
    started : boolean;
    txn : Txn;
    send_address : boolean;
    send_control : boolean;
    step : Step;
    beat : Beat;
  end;

  NextAddr : record
    valid : boolean;
    addr : Addr;
  end;

  Control : record
    valid : boolean;
    incr : boolean;
    beats : Beats;
  end;

  LastSent : record
    valid : boolean;
    peer : Output;
    beats : Beats;
  end;

  PackState : record
    next_wa : array [Output] of NextAddr;
    last_wctl : array [Output] of Control;
    prev : LastSent;
  end;

  Route : record
    valid : boolean;
    dst : Output;
    beats : Beats;
  end;

  Progress : record
    active : boolean;
    left : BeatCount;
  end;

  Lock : record
    held : boolean;
    input : Input;
  end;

  LastSource : record
    valid : boolean;
    src : Input;
  end;

  Receive : record
    active : boolean;
    src : Input;
    addr : Addr;
    incr : boolean;
    beats : Beats;
    have_control : boolean;
    got : BeatCount;
    intent : Txn;
  end;

  Queue : array [Slot] of Phase;

var
  -- slices
  issued : array [Input] of IssueCount;
  waiting : array [Input] of PackSlot;
  pack : array [Input] of PackSlot;
  linkreg : array [Input] of Reg;
  state : array [Input] of PackState;

  -- top
  inq_count : array [Input] of QueueCount;
  inq : array [Input] of Queue;
  route : array [Input] of Route;
  progress : array [Input] of Progress;
  lock : array [Output] of Lock;
  pointer : array [Output] of Input;
  last_source : array [Output] of LastSource;
  ott : array [Output] of OttCount;
  req_beats : array [Output] of CreditCount;
  outreg : array [Output] of Reg;

  -- destinations
  rx : array [Output] of Receive;
  rx_source : array [Output] of LastSource;
  rx_wa : array [Output] of array [Input] of NextAddr;
  rx_wctl : array [Output] of array [Input] of Control;
  owed_count : array [Output] of 0..OTT_CREDITS;
  owed : array [Output] of array [0..OTT_CREDITS-1] of Beats;

  -- ghost: grants to other inputs while a first phase waits at the turn
  overtaken : array [Input] of 0..2;

function limit(s : Input) : IssueCount;
begin
  return (s = 0 ? LIMIT_0 : LIMIT_1);
end;

function next_address(a : Addr; beats : Beats) : Addr;
begin
  return (a + beats) % ADDRS;
end;

function is_header(ph : Phase) : boolean;
begin
  return ph.kind = WA | ph.kind = CO;
end;

procedure update_state(s : Input; t : Txn);
begin
  alias p : state[s] do
    undefine p.prev;
    p.prev.valid := true;
    p.prev.peer := t.dst;
    p.prev.beats := t.beats;
    undefine p.next_wa[t.dst];
    p.next_wa[t.dst].valid := t.incr;
    if t.incr then
      p.next_wa[t.dst].addr := next_address(t.addr, t.beats);
    endif;
    p.last_wctl[t.dst].valid := true;
    p.last_wctl[t.dst].incr := t.incr;
    p.last_wctl[t.dst].beats := t.beats;
  end;
end;

-- packer compare, on the state registered at the start of the cycle
procedure start(var p : PackSlot; st : PackState);
var
  t : Txn;
  w : Control;
  same_link : boolean;
begin
  t := p.txn;
  w := st.last_wctl[t.dst];
  p.started := true;
  p.step := ADDRESS;
  p.beat := 0;
  p.send_address := !(t.incr & st.next_wa[t.dst].valid & st.next_wa[t.dst].addr = t.addr);
  same_link := st.prev.valid & st.prev.peer = t.dst & st.prev.beats = t.beats;
  p.send_control := p.send_address | !same_link | !w.valid
                    | w.incr != t.incr | w.beats != t.beats;
end;

function make_phase(var p : PackSlot) : Phase;
var
  t : Txn;
  ph : Phase;
begin
  t := p.txn;
  undefine ph;
  ph.intent := t;
  ph.last := false;
  if p.step = ADDRESS then
    p.step := CONTROL;
    if p.send_address then
      ph.kind := WA;
      ph.dst := t.dst;
      ph.src := t.src;
      ph.beats := t.beats;
      ph.addr := t.addr;
      return ph;
    endif;
  endif;
  if p.step = CONTROL then
    p.step := DATA;
    if p.send_control then
      ph.kind := CO;
      ph.dst := t.dst;
      ph.src := t.src;
      ph.beats := t.beats;
      ph.incr := t.incr;
      return ph;
    endif;
  endif;
  ph.kind := WD;
  if p.beat + 1 = t.beats then
    ph.last := true;
  else
    p.beat := p.beat + 1;
  endif;
  return ph;
end;

-- input port: route of the first phase at the head of a queue
function head_route(i : Input; ph : Phase) : Route;
var
  r : Route;
begin
  undefine r;
  r.valid := true;
  if is_header(ph) then
    if VARIANT = 4 then
      return route[i];
    endif;
    r.dst := ph.dst;
    r.beats := ph.beats;
    return r;
  endif;
  if ph.kind != WD then
    error "unexpected first phase at the input port";
  endif;
  if !route[i].valid then
    error "headerless first phase with no route";
  endif;
  return route[i];
end;

function requests(i : Input; o : Output) : boolean;
var
  r : Route;
begin
  if inq_count[i] = 0 | progress[i].active then
    return false;
  endif;
  r := head_route(i, inq[i][0]);
  return r.dst = o;
end;

function covered(o : Output; r : Route) : boolean;
begin
  return ott[o] > 0 & req_beats[o] >= r.beats;
end;

-- destination: one phase from the output register
procedure receive(o : Output; ph : Phase);
var
  t : Txn;
begin
  alias r : rx[o] do
    if ph.kind = MARKER then
      if r.active then
        error "source marker inside a sub-transaction";
      endif;
      rx_source[o].valid := true;
      rx_source[o].src := ph.src;
      return;
    endif;
    if !r.active then
      undefine r;
      r.active := true;
      r.intent := ph.intent;
      r.got := 0;
      r.have_control := false;
      if is_header(ph) then
        if ph.dst != o then
          error "header for another port";
        endif;
        r.src := ph.src;
        rx_source[o].valid := true;
        rx_source[o].src := ph.src;
      else
        if !rx_source[o].valid then
          error "headerless write with no known source";
        endif;
        r.src := rx_source[o].src;
      endif;
    endif;
    switch ph.kind
    case WA:
      if !isundefined(r.addr) | r.have_control | r.got > 0 then
        error "unexpected WA";
      endif;
      r.addr := ph.addr;
    case CO:
      if r.have_control | r.got > 0 then
        error "unexpected CO";
      endif;
      if isundefined(r.addr) then
        if !rx_wa[o][r.src].valid then
          error "write address omitted with none to restore";
        endif;
        r.addr := rx_wa[o][r.src].addr;
      endif;
      r.incr := ph.incr;
      r.beats := ph.beats;
      r.have_control := true;
    case WD:
      if !r.have_control then
        if !rx_wctl[o][r.src].valid | !rx_wa[o][r.src].valid then
          error "write header omitted with none to restore";
        endif;
        r.incr := rx_wctl[o][r.src].incr;
        r.beats := rx_wctl[o][r.src].beats;
        r.addr := rx_wa[o][r.src].addr;
        r.have_control := true;
      endif;
      r.got := r.got + 1;
      if r.got = r.beats then
        t := r.intent;
        assert t.dst = o "write delivered to the wrong port";
        assert r.src = t.src "write attributed to the wrong source";
        assert r.beats = t.beats & r.incr = t.incr "restored control differs";
        assert r.addr = t.addr "restored address differs";
        undefine rx_wa[o][r.src];
        rx_wa[o][r.src].valid := r.incr;
        if r.incr then
          rx_wa[o][r.src].addr := next_address(r.addr, r.beats);
        endif;
        rx_wctl[o][r.src].valid := true;
        rx_wctl[o][r.src].incr := r.incr;
        rx_wctl[o][r.src].beats := r.beats;
        owed[o][owed_count[o]] := r.beats;
        owed_count[o] := owed_count[o] + 1;
        undefine r;
        r.active := false;
      endif;
    endswitch;
  end;
end;

startstate
begin
  undefine waiting;
  undefine pack;
  undefine linkreg;
  undefine state;
  undefine inq;
  undefine route;
  undefine progress;
  undefine lock;
  undefine last_source;
  undefine outreg;
  undefine rx;
  undefine rx_source;
  undefine rx_wa;
  undefine rx_wctl;
  undefine owed;
  for s : Input do
    issued[s] := 0;
    waiting[s].active := false;
    pack[s].active := false;
    linkreg[s].valid := false;
    state[s].prev.valid := false;
    for o : Output do
      state[s].next_wa[o].valid := false;
      state[s].last_wctl[o].valid := false;
    end;
    inq_count[s] := 0;
    route[s].valid := false;
    progress[s].active := false;
    overtaken[s] := 0;
  end;
  for o : Output do
    lock[o].held := false;
    pointer[o] := 0;
    last_source[o].valid := false;
    ott[o] := OTT_CREDITS;
    req_beats[o] := BEAT_CREDITS;
    outreg[o].valid := false;
    rx[o].active := false;
    rx_source[o].valid := false;
    owed_count[o] := 0;
    for s : Input do
      rx_wa[o][s].valid := false;
      rx_wctl[o][s].valid := false;
    end;
  end;
end;

-- one clock cycle; the parameters are the environment's inputs in it, a new
-- request of each source (0 for none) and the credits returned per output
ruleset request0 : 0..8; request1 : 0..2; returned : 0..3 do
  rule "clock"
    (request0 = 0 | (!waiting[0].active & issued[0] < limit(0)))
    & (request1 = 0 | (!waiting[1].active & issued[1] < limit(1)))
    & (returned % 2 = 0 | owed_count[0] > 0)
    & (returned / 2 = 0 | owed_count[1] > 0)
  ==>
  var
    old_state : array [Input] of PackState;
    old_count : array [Input] of QueueCount;
    accepted : array [Input] of boolean;
    moved : array [Input] of boolean;
    ph : Phase;
    r : Route;
    i : Input;
    found : boolean;
    granted : boolean;
    x : Txn;
  begin
    old_state := state;
    old_count := inq_count;
    for s : Input do
      moved[s] := false;
    end;

    -- destinations take the output registers
    for o : Output do
      if outreg[o].valid then
        receive(o, outreg[o].ph);
      endif;
      undefine outreg[o];
      outreg[o].valid := false;
    end;

    -- credits come back with the destinations' responses
    for o : Output do
      if (o = 0 & returned % 2 = 1) | (o = 1 & returned / 2 = 1) then
        ott[o] := ott[o] + 1;
        req_beats[o] := req_beats[o] + owed[o][0];
        if owed_count[o] = 2 then
          owed[o][0] := owed[o][1];
        endif;
        owed_count[o] := owed_count[o] - 1;
        undefine owed[o][owed_count[o]];
      endif;
    end;

    -- allocator, one decision per output from the registered queue heads
    for o : Output do
      granted := false;
      if lock[o].held then
        i := lock[o].input;
        if inq_count[i] > 0 then
          moved[i] := true;
        endif;
      else
        found := false;
        for n : Input do
          if !found then
            i := (pointer[o] + n) % 2;
            if requests(i, o) then
              r := head_route(i, inq[i][0]);
              if covered(o, r) then
                found := true;
                granted := true;
              elsif VARIANT != 2 then
                -- the turn stops here and the pointer stays
                found := true;
                if VARIANT = 3 then
                  last_source[o].valid := true;
                  last_source[o].src := i;
                endif;
              endif;
            endif;
          endif;
        end;
        if granted then
          for j : Input do
            if j != i & requests(j, o) then
              overtaken[j] := overtaken[j] + 1;
              assert overtaken[j] <= 1 "request overtaken more than once";
            endif;
          end;
          overtaken[i] := 0;
          ott[o] := ott[o] - 1;
          req_beats[o] := req_beats[o] - r.beats;
          pointer[o] := (i + 1) % 2;
          lock[o].held := true;
          lock[o].input := i;
          route[i] := r;
          progress[i].active := true;
          progress[i].left := r.beats;
          if !is_header(inq[i][0])
             & !(last_source[o].valid & last_source[o].src = i) then
            -- the marker takes the output register for one cycle
            outreg[o].valid := true;
            outreg[o].ph.kind := MARKER;
            outreg[o].ph.src := i;
          else
            moved[i] := true;
          endif;
          last_source[o].valid := true;
          last_source[o].src := i;
        endif;
      endif;
      if lock[o].held & moved[lock[o].input] then
        i := lock[o].input;
        ph := inq[i][0];
        outreg[o].valid := true;
        outreg[o].ph := ph;
        if ph.kind = WD then
          progress[i].left := progress[i].left - 1;
          if progress[i].left = 0 then
            -- lock clears as the last phase moves
            undefine progress[i];
            progress[i].active := false;
            undefine lock[o];
            lock[o].held := false;
          endif;
        endif;
      endif;
    end;

    -- input queues pop, then take the accepted link phases
    for s : Input do
      if moved[s] then
        inq[s][0] := inq[s][1];
        undefine inq[s][1];
        inq_count[s] := inq_count[s] - 1;
      endif;
      accepted[s] := linkreg[s].valid & old_count[s] < QUEUE_DEPTH;
      if accepted[s] then
        ph := linkreg[s].ph;
        inq[s][inq_count[s]] := ph;
        inq_count[s] := inq_count[s] + 1;
        if VARIANT = 4 & is_header(ph) then
          route[s].valid := true;
          route[s].dst := ph.dst;
          route[s].beats := ph.beats;
        endif;
        if VARIANT = 1 & ph.last then
          update_state(s, ph.intent);
        endif;
        undefine linkreg[s];
        linkreg[s].valid := false;
      endif;
    end;

    -- packers compare on the registered state and load the link registers
    for s : Input do
      if !pack[s].active & waiting[s].active & !linkreg[s].valid then
        pack[s] := waiting[s];
        undefine waiting[s];
        waiting[s].active := false;
      endif;
      if pack[s].active & !linkreg[s].valid then
        if !pack[s].started then
          start(pack[s], old_state[s]);
        endif;
        ph := make_phase(pack[s]);
        linkreg[s].valid := true;
        linkreg[s].ph := ph;
        if ph.last then
          if VARIANT != 1 then
            update_state(s, ph.intent);
          endif;
          undefine pack[s];
          pack[s].active := false;
        endif;
      endif;
    end;

    -- new requests from the sources' buffers, all INCR; the second source
    -- writes to address 0 of output 0 only
    for s : Input do
      if (s = 0 & request0 > 0) | (s = 1 & request1 > 0) then
        undefine x;
        x.src := s;
        if s = 0 then
          x.dst := (request0 - 1) / 4;
          x.addr := ((request0 - 1) / 2) % 2;
          x.incr := true;
          x.beats := (request0 - 1) % 2 + 1;
        else
          x.dst := 0;
          x.addr := 0;
          x.incr := true;
          x.beats := request1;
        endif;
        waiting[s].active := true;
        waiting[s].started := false;
        waiting[s].txn := x;
        issued[s] := issued[s] + 1;
      endif;
    end;
  end;
end;

rule "finished"
  forall s : Input do issued[s] = limit(s) & !waiting[s].active & !pack[s].active
    & !linkreg[s].valid
    & inq_count[s] = 0 end
  & forall o : Output do !outreg[o].valid & !rx[o].active & owed_count[o] = 0 end
==>
begin
end;

invariant "granted writes never exceed the destination's room"
  forall o : Output do
    ott[o] + owed_count[o] <= OTT_CREDITS
  end;
