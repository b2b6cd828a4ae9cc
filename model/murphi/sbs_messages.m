const
  LINKS: 1;
  VAULTS: 2;
  TAGS: 2;
  INGRESS: 2;
  EGRESS: 2;
  RXBUF: 1;
  LEN_LIMIT: 2;
  RSP_MAX: 2;
  OUT_MAX: 8;

  -- variants that reproduce the counterexamples in the models document
  FLUSH_DROP_TO_LIMIT: false;
  COUNT_LENGTH_LIMIT_AT_LINK: false;
  LEVEL_FLUSH_REQUEST: false;
  CREDITS_WHILE_ERRORS_OWED: false;
  FINISHED_PACKET_DROPS_TAIL: false;

  -- features, cleared in the two-link run to fit its time limit
  OVERLONG: true;
  ORDER_MARKS: true;
  LIMIT_WRITES: true;

type
  link_t: scalarset(LINKS);
  vault_t: scalarset(VAULTS);
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  in_count_t: 0..INGRESS;
  eg_count_t: 0..EGRESS;
  rx_count_t: 0..RXBUF;
  out_t: 0..OUT_MAX;
  flits_t: 0..LEN_LIMIT;
  rsp_flits_t: 0..RSP_MAX;

  request_flit_t: record
    header: boolean;
    last: boolean;
    mark: boolean;
  end;

  response_flit_t: record
    last: boolean;
    errored: boolean;
    mark: boolean;
  end;

  core_state_t: enum { CORE_IDLE, CORE_PACKET, CORE_DROP };

  slot_t: record
    stored: rsp_flits_t;
    read: rsp_flits_t;
    done: boolean;
    mark: boolean;
  end;

  request_state_t: enum { REQ_NONE, REQ_RECEIVING, REQ_PENDING, REQ_RESPONDING };

  vault_request_t: record
    state: request_state_t;
    mark: boolean;
    left: rsp_flits_t;
  end;

  lock_t: record
    held: boolean;
    owner: link_t;
  end;

  link_layer_t: record
    credits: in_count_t;
    left: flits_t;
    outstanding: out_t;
    marked: boolean;
    before: out_t;
    received: rx_count_t;
    response_open: boolean;
    response_mark: boolean;
  end;

  link_side_t: record
    open: boolean;
    packet_flits: flits_t;
    drop: boolean;
    ready: boolean;
    flush_due: boolean;
    core_down: boolean;
    tx_credits: rx_count_t;
    unanswered: out_t;
    error_owed: out_t;
    complete_owed: boolean;
    partial: boolean;
  end;

  core_side_t: record
    state: core_state_t;
    vault: vault_t;
    tag: tag_t;
    flits: flits_t;
    head: tag_t;
    count: tag_count_t;
    slots: array[tag_t] of slot_t;
    discard: tag_count_t;
    link_reset_seen: boolean;
    finishing: boolean;
  end;

var
  draining: boolean;
  core_reset: boolean;
  link_reset: boolean;
  limit: array[link_t] of tag_count_t;
  ingress: array[link_t] of array[0..INGRESS-1] of request_flit_t;
  ingress_count: array[link_t] of in_count_t;
  egress: array[link_t] of array[0..EGRESS-1] of response_flit_t;
  egress_count: array[link_t] of eg_count_t;
  layer: array[link_t] of link_layer_t;
  side: array[link_t] of link_side_t;
  core: array[link_t] of core_side_t;
  lock: array[vault_t] of lock_t;
  vault: array[vault_t] of array[link_t] of array[tag_t] of vault_request_t;

-- queues

procedure ingress_pop(i: link_t);
begin
  for k: 0..INGRESS-1 do
    if k + 1 < INGRESS then
      ingress[i][k] := ingress[i][k+1];
    end;
  end;
  undefine ingress[i][INGRESS-1];
  ingress_count[i] := ingress_count[i] - 1;
end;

procedure ingress_clear(i: link_t);
begin
  undefine ingress[i];
  ingress_count[i] := 0;
end;

procedure egress_clear(i: link_t);
begin
  undefine egress[i];
  egress_count[i] := 0;
end;

function packet_present(i: link_t): boolean;
begin
  for k: 0..INGRESS-1 do
    if k < ingress_count[i] & k < LEN_LIMIT & ingress[i][k].last then
      return true;
    end;
  end;
  return ingress_count[i] >= LEN_LIMIT;
end;

function tag_allocated(i: link_t; t: tag_t): boolean;
begin
  return (t + TAGS - core[i].head) % TAGS < core[i].count;
end;

function holders(i: link_t; t: tag_t): 0..VAULTS;
var
  n: 0..VAULTS;
begin
  n := 0;
  for j: vault_t do
    if vault[j][i][t].state != REQ_NONE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- link layer check of one arriving response flit. The link layer marks one
-- request at a time and counts the requests sent before it, so a response that
-- overtakes another or arrives twice meets the wrong count.

procedure layer_receive(i: link_t; f: response_flit_t);
var
  answers_marked: boolean;
begin
  alias l: layer[i] do
    assert l.received < RXBUF "response flit without a response credit";
    l.received := l.received + 1;

    if !l.response_open then
      assert l.outstanding > 0 "response with no outstanding request";
      if !f.errored then
        if l.marked & l.before = 0 then
          assert f.mark "response overtakes an older request";
        else
          assert !f.mark "response ahead of an older request";
        end;
      end;
      l.response_mark := l.marked & l.before = 0;
    else
      assert f.errored | f.mark = l.response_mark "flits of two responses interleaved";
    end;

    assert !f.errored | f.last "errored flit without last";

    if f.last then
      answers_marked := l.response_mark;
      l.outstanding := l.outstanding - 1;
      if l.marked then
        if answers_marked then
          l.marked := false;
          undefine l.before;
        else
          l.before := l.before - 1;
        end;
      end;
      l.response_open := false;
      undefine l.response_mark;
    else
      l.response_open := true;
    end;
  end;
end;

-- link reset clears the link sides and the link layers

procedure reset_link_side(i: link_t);
begin
  alias s: side[i] do
    s.open := false;
    s.packet_flits := 0;
    s.drop := false;
    s.ready := false;
    s.tx_credits := 0;
    s.unanswered := 0;
    s.error_owed := 0;
    s.complete_owed := false;
    s.partial := false;
  end;
  alias l: layer[i] do
    l.credits := 0;
    l.left := 0;
    l.outstanding := 0;
    l.marked := false;
    undefine l.before;
    l.received := 0;
    l.response_open := false;
    undefine l.response_mark;
  end;
end;

procedure reset_core_side(i: link_t);
begin
  alias c: core[i] do
    c.state := CORE_IDLE;
    undefine c.vault;
    undefine c.tag;
    c.flits := 0;
    c.head := 0;
    c.count := 0;
    undefine c.slots;
    c.discard := 0;
    c.finishing := false;
  end;
end;

-- link side: ingress

procedure put_flit(i: link_t; f: request_flit_t);
var
  at_limit: boolean;
begin
  alias s: side[i] do
    if !s.open then
      s.unanswered := s.unanswered + 1;
      s.packet_flits := 0;
    end;
    at_limit := false;
    if FLUSH_DROP_TO_LIMIT | COUNT_LENGTH_LIMIT_AT_LINK then
      if s.packet_flits < LEN_LIMIT then
        s.packet_flits := s.packet_flits + 1;
      end;
      at_limit := s.packet_flits = LEN_LIMIT;
    end;
    s.open := !f.last & !(COUNT_LENGTH_LIMIT_AT_LINK & at_limit);
    if !s.open then
      s.packet_flits := 0;
    end;

    if s.drop then
      if f.last | (FLUSH_DROP_TO_LIMIT & at_limit) then
        s.drop := false;
      end;
    else
      assert ingress_count[i] < INGRESS "request flit without a free entry";
      ingress[i][ingress_count[i]] := f;
      ingress_count[i] := ingress_count[i] + 1;
    end;
  end;
end;

-- link layer: requests

ruleset i: link_t; length: 1..LEN_LIMIT+1; mark: boolean do
  rule "layer sends header"
    (OVERLONG | length <= LEN_LIMIT) & !draining & !link_reset & layer[i].left = 0 & layer[i].credits > 0
    & (mark -> ORDER_MARKS & !layer[i].marked)
  ==>
  var
    f: request_flit_t;
  begin
    assert layer[i].outstanding < OUT_MAX "model bound on outstanding requests";
    if mark then
      layer[i].marked := true;
      layer[i].before := layer[i].outstanding;
    end;
    layer[i].outstanding := layer[i].outstanding + 1;
    layer[i].credits := layer[i].credits - 1;
    layer[i].left := length - 1;
    f.header := true;
    f.last := length = 1;
    f.mark := mark;
    put_flit(i, f);
  end;
end;

ruleset i: link_t do
  rule "layer sends data flit"
    !link_reset & layer[i].left > 0 & layer[i].credits > 0
  ==>
  var
    f: request_flit_t;
  begin
    layer[i].credits := layer[i].credits - 1;
    layer[i].left := layer[i].left - 1;
    f.header := false;
    f.last := layer[i].left = 0;
    undefine f.mark;
    put_flit(i, f);
  end;
end;

ruleset i: link_t do
  rule "link side returns request credit"
    !link_reset & side[i].ready & !side[i].core_down
    & (CREDITS_WHILE_ERRORS_OWED | (side[i].error_owed = 0 & !side[i].complete_owed))
    & ingress_count[i] + layer[i].credits < INGRESS
  ==>
  begin
    layer[i].credits := layer[i].credits + 1;
  end;
end;

-- core side: decode, tag allocation and requests to the vaults

ruleset i: link_t; j: vault_t do
  rule "core decodes header"
    !core_reset & core[i].state = CORE_IDLE & ingress_count[i] > 0
    & packet_present(i)
    & core[i].count < limit[i]
    & !lock[j].held
  ==>
  var
    f: request_flit_t;
    t: tag_t;
  begin
    f := ingress[i][0];
    assert f.header "data flit decoded as a header";
    ingress_pop(i);

    t := (core[i].head + core[i].count) % TAGS;
    assert !tag_allocated(i, t) "tag allocated twice";
    for v: vault_t do
      assert vault[v][i][t].state = REQ_NONE "tag still held by a vault";
    end;
    core[i].count := core[i].count + 1;
    core[i].slots[t].stored := 0;
    core[i].slots[t].read := 0;
    core[i].slots[t].done := false;
    undefine core[i].slots[t].mark;

    vault[j][i][t].mark := f.mark;
    if f.last then
      vault[j][i][t].state := REQ_PENDING;
    else
      vault[j][i][t].state := REQ_RECEIVING;
      lock[j].held := true;
      lock[j].owner := i;
      core[i].state := CORE_PACKET;
      core[i].vault := j;
      core[i].tag := t;
      core[i].flits := 1;
    end;
  end;
end;

ruleset i: link_t do
  rule "core forwards data flit"
    !core_reset & core[i].state = CORE_PACKET & ingress_count[i] > 0
  ==>
  var
    f: request_flit_t;
  begin
    f := ingress[i][0];
    assert !f.header "header forwarded inside a packet";
    ingress_pop(i);
    alias c: core[i] do
      alias r: vault[c.vault][i][c.tag] do
        assert r.state = REQ_RECEIVING "data flit for a request not being received";
        c.flits := c.flits + 1;
        if f.last | c.flits = LEN_LIMIT then
          r.state := REQ_PENDING;
          lock[c.vault].held := false;
          undefine lock[c.vault].owner;
          if f.last | (c.finishing & !FINISHED_PACKET_DROPS_TAIL) then
            c.state := CORE_IDLE;
          else
            c.state := CORE_DROP;
          end;
          c.finishing := false;
          undefine c.vault;
          undefine c.tag;
          c.flits := 0;
        end;
      end;
    end;
  end;

  rule "core drops over-long tail"
    !core_reset & core[i].state = CORE_DROP & ingress_count[i] > 0
  ==>
  var
    f: request_flit_t;
  begin
    f := ingress[i][0];
    assert !f.header "header dropped as a tail";
    ingress_pop(i);
    if f.last then
      core[i].state := CORE_IDLE;
    end;
  end;
end;

-- vaults answer in any order

procedure response_flit(j: vault_t; i: link_t; t: tag_t);
var
  last: boolean;
begin
  last := vault[j][i][t].left = 0;
  assert tag_allocated(i, t) "response for a tag that is not outstanding";
  alias s: core[i].slots[t] do
    assert !s.done "second response to one request";
    assert s.stored < RSP_MAX "response longer than the reorder slot";
    if s.stored = 0 then
      s.mark := vault[j][i][t].mark;
    end;
    s.stored := s.stored + 1;
    s.done := last;
  end;
  if last then
    vault[j][i][t].state := REQ_NONE;
    undefine vault[j][i][t].mark;
    undefine vault[j][i][t].left;
  end;
end;

ruleset j: vault_t; i: link_t; t: tag_t; length: 1..RSP_MAX do
  rule "vault sends first response flit"
    !core_reset & vault[j][i][t].state = REQ_PENDING
  ==>
  begin
    vault[j][i][t].left := length - 1;
    vault[j][i][t].state := REQ_RESPONDING;
    response_flit(j, i, t);
  end;
end;

ruleset j: vault_t; i: link_t; t: tag_t do
  rule "vault sends next response flit"
    !core_reset & vault[j][i][t].state = REQ_RESPONDING & vault[j][i][t].left > 0
  ==>
  begin
    vault[j][i][t].left := vault[j][i][t].left - 1;
    response_flit(j, i, t);
  end;
end;

-- reorder read-out in request order

ruleset i: link_t do
  rule "core reads out response flit"
    !core_reset & core[i].count > 0
    & core[i].slots[core[i].head].read < core[i].slots[core[i].head].stored
    & (core[i].discard > 0 | egress_count[i] < EGRESS)
  ==>
  var
    f: response_flit_t;
    h: tag_t;
  begin
    alias c: core[i] do
      h := c.head;
      f.last := c.slots[h].done & c.slots[h].read + 1 = c.slots[h].stored;
      f.errored := false;
      f.mark := c.slots[h].mark;
      c.slots[h].read := c.slots[h].read + 1;
      if c.discard = 0 then
        egress[i][egress_count[i]] := f;
        egress_count[i] := egress_count[i] + 1;
      end;
      if f.last then
        undefine c.slots[h];
        c.head := (h + 1) % TAGS;
        c.count := c.count - 1;
        if c.discard > 0 then
          c.discard := c.discard - 1;
        end;
      end;
    end;
  end;
end;

-- link side: egress

ruleset i: link_t do
  rule "link side sends response flit"
    !link_reset & side[i].tx_credits > 0
    & (side[i].complete_owed | side[i].error_owed > 0 | egress_count[i] > 0)
  ==>
  var
    f: response_flit_t;
  begin
    alias s: side[i] do
      if s.complete_owed | s.error_owed > 0 then
        f.last := true;
        f.errored := true;
        undefine f.mark;
        if s.complete_owed then
          s.complete_owed := false;
        else
          s.error_owed := s.error_owed - 1;
        end;
      else
        f := egress[i][0];
        for k: 0..EGRESS-1 do
          if k + 1 < EGRESS then
            egress[i][k] := egress[i][k+1];
          end;
        end;
        undefine egress[i][EGRESS-1];
        egress_count[i] := egress_count[i] - 1;
      end;
      s.tx_credits := s.tx_credits - 1;
      s.partial := !f.last;
      if f.last then
        assert s.unanswered > 0 "link side answers more requests than it accepted";
        s.unanswered := s.unanswered - 1;
      end;
    end;
    layer_receive(i, f);
  end;

  rule "layer takes response flit"
    layer[i].received > 0
  ==>
  begin
    layer[i].received := layer[i].received - 1;
  end;

  rule "layer grants response credit"
    !link_reset & layer[i].received + side[i].tx_credits < RXBUF
  ==>
  begin
    side[i].tx_credits := side[i].tx_credits + 1;
  end;
end;

-- register writes of the tag limit

ruleset i: link_t; value: tag_count_t do
  rule "software writes tag limit"
    LIMIT_WRITES & limit[i] != value
  ==>
  begin
    limit[i] := value;
  end;
end;

-- core reset, with the vault controllers

rule "core reset asserted"
  !draining & !core_reset
==>
begin
  core_reset := true;
  for i: link_t do
    reset_core_side(i);
    side[i].flush_due := !LEVEL_FLUSH_REQUEST | !side[i].core_down;
  end;
  for j: vault_t do
    lock[j].held := false;
    undefine lock[j].owner;
    for i: link_t do
      for t: tag_t do
        vault[j][i][t].state := REQ_NONE;
        undefine vault[j][i][t].mark;
        undefine vault[j][i][t].left;
      end;
    end;
  end;
end;

ruleset i: link_t do
  rule "link side flushes for core reset"
    side[i].flush_due
  ==>
  begin
    alias s: side[i] do
      s.flush_due := false;
      s.core_down := true;
      ingress_clear(i);
        s.drop := s.open;
      egress_clear(i);
      s.complete_owed := s.partial;
      if s.partial then
        s.error_owed := s.unanswered - 1;
      else
        s.error_owed := s.unanswered;
      end;
    end;
  end;

  rule "link side sees core reset end"
    !core_reset & side[i].core_down & !side[i].flush_due
  ==>
  begin
    side[i].core_down := false;
  end;
end;

rule "core reset released"
  core_reset & forall i: link_t do !side[i].flush_due end
==>
begin
  core_reset := false;
end;

-- link reset, with the link layers

rule "link reset asserted"
  !draining & !link_reset
==>
begin
  link_reset := true;
  for i: link_t do
    reset_link_side(i);
    core[i].link_reset_seen := false;
  end;
end;

ruleset i: link_t do
  rule "core side sees link reset"
    !core[i].link_reset_seen
  ==>
  var
    keep: in_count_t;
    inside: boolean;
  begin
    alias c: core[i] do
      c.link_reset_seen := true;
      keep := 0;
      inside := c.state = CORE_PACKET;
      c.finishing := inside;
      for k: 0..INGRESS-1 do
        if inside & k < ingress_count[i] then
          keep := keep + 1;
          if ingress[i][k].last | c.flits + keep = LEN_LIMIT then
            inside := false;
          end;
        end;
      end;
      if c.state = CORE_DROP then
        c.state := CORE_IDLE;
      end;
      for k: 0..INGRESS-1 do
        if k >= keep then
          undefine ingress[i][k];
        end;
      end;
      ingress_count[i] := keep;
      egress_clear(i);
      c.discard := c.count;
    end;
  end;

  rule "link side sees core side ready"
    !link_reset & !side[i].ready & core[i].link_reset_seen
    & core[i].state = CORE_IDLE & ingress_count[i] = 0
  ==>
  begin
    side[i].ready := true;
  end;
end;

rule "link reset released"
  link_reset & forall i: link_t do core[i].link_reset_seen end
==>
begin
  link_reset := false;
end;

-- from here on no reset and no new request, so the drain below needs no reset

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

startstate
begin
  draining := false;
  core_reset := false;
  link_reset := false;
  for j: vault_t do
    lock[j].held := false;
    undefine lock[j].owner;
    for i: link_t do
      for t: tag_t do
        vault[j][i][t].state := REQ_NONE;
        undefine vault[j][i][t].mark;
        undefine vault[j][i][t].left;
      end;
    end;
  end;
  for i: link_t do
    limit[i] := TAGS;
    ingress_clear(i);
    egress_clear(i);
    reset_link_side(i);
    side[i].ready := true;
    side[i].flush_due := false;
    side[i].core_down := false;
    reset_core_side(i);
    core[i].link_reset_seen := true;
  end;
end;

-- properties

invariant "request credits within free entries"
  forall i: link_t do
    layer[i].credits + ingress_count[i] <= INGRESS
  end;

invariant "response credits within free entries"
  forall i: link_t do
    side[i].tx_credits + layer[i].received <= RXBUF
  end;

invariant "each tag owned by at most one request"
  forall i: link_t do forall t: tag_t do
    holders(i, t) <= 1
    & (holders(i, t) = 1 -> tag_allocated(i, t) & !core[i].slots[t].done)
  end end;

invariant "vault lock held by the packet in progress"
  forall j: vault_t do
    lock[j].held -> (core[lock[j].owner].state = CORE_PACKET & core[lock[j].owner].vault = j)
  end;

invariant "link side count of unanswered requests"
  forall i: link_t do
    !link_reset -> side[i].unanswered = layer[i].outstanding
  end;

liveness "traffic drains"
  !core_reset & !link_reset
  & forall i: link_t do
      layer[i].outstanding = 0 & layer[i].left = 0 & layer[i].received = 0
      & ingress_count[i] = 0 & egress_count[i] = 0
      & core[i].state = CORE_IDLE & core[i].count = 0
      & side[i].error_owed = 0 & !side[i].complete_owed & !side[i].drop
    end;
