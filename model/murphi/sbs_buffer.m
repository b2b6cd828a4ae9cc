const
  LINKS: 2;
  VAULTS: 2;
  BANKS: 3;
  SLOTS: 3;
  TAGS: 1;
  MAX_FLITS: 4;
  STAGING: 2;
  MAX_PICKS: 2;
  PACKETS: 2;
  STALL_LIMIT: 2;
  EXPECTED: BANKS*SLOTS + STAGING + 2;

  -- variants that reproduce the counterexamples in the models document
  TAIL_AVOIDS_WRITTEN_BANK: true;
  TAIL_AVOIDS_PREVIOUS_FLIT: true;
  PICK_IGNORES_WRITE_MASK: false;

type
  link_t: 0..LINKS-1;
  vault_t: 0..VAULTS-1;
  bank_t: 0..BANKS-1;
  index_t: 0..SLOTS-1;
  flit_index_t: 0..MAX_FLITS-1;
  length_t: 1..MAX_FLITS;
  count_t: 0..BANKS*SLOTS;
  staging_count_t: 0..STAGING;
  tag_count_t: 0..TAGS;
  since_t: 0..3;
  header_t: 0..VAULTS*3;

  slot_t: record
    bank: bank_t;
    index: index_t;
  end;

  flit_t: record
    link: link_t;
    index: flit_index_t;
    last: boolean;
  end;

  pointer_t: record
    next: slot_t;
    last: boolean;
  end;

  owner_kind_t: enum { FREE, PREFETCH, TAIL, WRITING, QUEUED, READING };

  owner_t: record
    kind: owner_kind_t;
    vault: vault_t;
  end;

  prefetch_t: record
    valid: boolean;
    index: index_t;
  end;

  queue_t: record
    head: slot_t;
    tail: slot_t;
    count: count_t;
    chase: boolean;
  end;

  write_stage_t: record
    valid: boolean;
    vault: vault_t;
    slot: slot_t;
    next: slot_t;
    flit: flit_t;
  end;

  read_stage_t: record
    valid: boolean;
    slot: slot_t;
    next: slot_t;
  end;

  dequeue_t: record
    valid: boolean;
    flit: flit_t;
  end;

  lock_t: record
    held: boolean;
    link: link_t;
  end;

  source_t: record
    busy: boolean;
    vault: vault_t;
    length: length_t;
    index: flit_index_t;
    previous: bank_t;
    tags: tag_count_t;
    packets: 0..PACKETS;
  end;

  checker_t: record
    busy: boolean;
    link: link_t;
    next: flit_index_t;
  end;

  cadence_t: record
    active: boolean;
    link: link_t;
    vault: vault_t;
    picks: 0..MAX_FLITS;
    since: since_t;
  end;

var
  free: array[bank_t] of array[index_t] of boolean;
  prefetch: array[bank_t] of prefetch_t;
  pointer: array[bank_t] of array[index_t] of pointer_t;
  data: array[bank_t] of array[index_t] of flit_t;
  pointer_written: array[bank_t] of array[index_t] of boolean;
  flit_written: array[bank_t] of array[index_t] of boolean;
  owner: array[bank_t] of array[index_t] of owner_t;
  queue: array[vault_t] of queue_t;
  lock: array[vault_t] of lock_t;
  pointer_stage: array[link_t] of write_stage_t;
  flit_stage: array[link_t] of write_stage_t;
  read_stage: array[vault_t] of read_stage_t;
  dequeue: array[vault_t] of dequeue_t;
  staging: array[vault_t] of array[0..STAGING-1] of flit_t;
  staging_count: array[vault_t] of staging_count_t;
  staging_reserved: array[vault_t] of staging_count_t;
  source: array[link_t] of source_t;
  expected: array[vault_t] of array[0..EXPECTED-1] of flit_t;
  expected_count: array[vault_t] of 0..EXPECTED;
  checker: array[vault_t] of checker_t;
  cadence: cadence_t;
  pick_first: vault_t;
  stalled: array[vault_t] of 0..STALL_LIMIT+1;
  finished: boolean;

function same_slot(a: slot_t; b: slot_t): boolean;
begin
  return a.bank = b.bank & a.index = b.index;
end;

function switch_idle(): boolean;
begin
  for v: vault_t do
    if queue[v].count > 0 | read_stage[v].valid | dequeue[v].valid
       | staging_count[v] > 0 then
      return false;
    end;
  end;
  for l: link_t do
    if pointer_stage[l].valid | flit_stage[l].valid | source[l].busy then
      return false;
    end;
  end;
  return true;
end;

function list_ok(v: vault_t): boolean;
var
  s: slot_t;
begin
  if read_stage[v].valid then
    s := read_stage[v].next;
  else
    s := queue[v].head;
  end;
  for k: 1..BANKS*SLOTS do
    if k <= queue[v].count then
      if owner[s.bank][s.index].kind != QUEUED | owner[s.bank][s.index].vault != v then
        return false;
      end;
      s := pointer[s.bank][s.index].next;
    end;
  end;
  return true;
end;

function queued(): count_t;
var
  n: count_t;
begin
  n := 0;
  for v: vault_t do
    n := n + queue[v].count;
  end;
  return n;
end;

function prefetched(): count_t;
var
  n: count_t;
begin
  n := 0;
  for b: bank_t do
    if prefetch[b].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function writing(): count_t;
var
  n: count_t;
begin
  n := 0;
  for l: link_t do
    if pointer_stage[l].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function reading(): count_t;
var
  n: count_t;
begin
  n := 0;
  for v: vault_t do
    if read_stage[v].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function ownership_ok(): boolean;
var
  tails: count_t;
  queued_slots: count_t;
  prefetch_slots: count_t;
  writing_slots: count_t;
  reading_slots: count_t;
begin
  tails := 0;
  queued_slots := 0;
  prefetch_slots := 0;
  writing_slots := 0;
  reading_slots := 0;
  for b: bank_t do for x: index_t do
    if free[b][x] != (owner[b][x].kind = FREE) then
      return false;
    end;
    switch owner[b][x].kind
      case TAIL: tails := tails + 1;
      case QUEUED: queued_slots := queued_slots + 1;
      case PREFETCH: prefetch_slots := prefetch_slots + 1;
      case WRITING: writing_slots := writing_slots + 1;
      case READING: reading_slots := reading_slots + 1;
    else
    end;
  end end;
  for v: vault_t do
    alias t: queue[v].tail do
      if owner[t.bank][t.index].kind != TAIL | owner[t.bank][t.index].vault != v
         | !list_ok(v) then
        return false;
      end;
    end;
  end;
  return tails = VAULTS & queued_slots = queued() & prefetch_slots = prefetched()
    & writing_slots = writing() & reading_slots = reading();
end;

procedure set_owner(s: slot_t; kind: owner_kind_t; v: vault_t);
begin
  owner[s.bank][s.index].kind := kind;
  if kind = TAIL | kind = QUEUED then
    owner[s.bank][s.index].vault := v;
  else
    undefine owner[s.bank][s.index].vault;
  end;
end;

-- vault port check: each flit is the one written, in order per vault, packets whole

procedure vault_takes(v: vault_t; f: flit_t);
begin
  assert expected_count[v] > 0 "vault receives a flit that was never written";
  assert f = expected[v][0] "vault receives another flit than the next one written";
  for k: 0..EXPECTED-1 do
    if k + 1 < EXPECTED then
      expected[v][k] := expected[v][k+1];
    end;
  end;
  undefine expected[v][EXPECTED-1];
  expected_count[v] := expected_count[v] - 1;

  alias c: checker[v] do
    if !c.busy then
      assert f.index = 0 "vault receives a data flit without its header";
      c.link := f.link;
    else
      assert f.link = c.link & f.index = c.next "packet torn at a vault port";
    end;
    if f.last then
      c.busy := false;
      undefine c.link;
      c.next := 0;
      source[f.link].tags := source[f.link].tags - 1;
    else
      c.busy := true;
      c.next := f.index + 1;
    end;
  end;
end;

procedure clear_cadence();
begin
  cadence.active := false;
  undefine cadence.link;
  undefine cadence.vault;
  cadence.picks := 0;
  cadence.since := 0;
end;

-- arbitration order matters only when both links offer a flit

function contention(header0: header_t; header1: header_t): boolean;
begin
  return (header0 > 0 | source[0].busy) & (header1 > 0 | source[1].busy);
end;

-- a header choice is 0 for none, else a vault and one of the lengths 1, 2 and MAX_FLITS

function length_of(header: header_t): length_t;
begin
  if (header - 1) % 3 = 2 then
    return MAX_FLITS;
  end;
  return (header - 1) % 3 + 1;
end;

-- a vault is offered ready only with a flit to take, which drops choices that change nothing

ruleset header0: header_t; header1: header_t; turn: 0..1; ready: 0..(1 << VAULTS) - 1 do
  rule "core cycle"
    (header0 = 0 | (!source[0].busy & source[0].packets < PACKETS))
    & (header1 = 0 | (!source[1].busy & source[1].packets < PACKETS))
    & (turn = 0 | contention(header0, header1))
    & forall j: vault_t do ((ready >> j) & 1) = 1 -> staging_count[j] > 0 end
  ==>
  var
    pointer_access: array[bank_t] of 0..LINKS+MAX_PICKS;
    flit_access: array[bank_t] of 0..LINKS+VAULTS;
    write_mask: array[bank_t] of boolean;
    refill: array[bank_t] of boolean;
    picked_bank: array[bank_t] of boolean;
    picked: array[vault_t] of boolean;
    picks: 0..MAX_PICKS;
    written_bank: array[bank_t] of boolean;
    vault_granted: array[vault_t] of boolean;
    free_start: array[bank_t] of array[index_t] of boolean;
    tail_bank: array[bank_t] of boolean;
    header: header_t;
    l: link_t;
    v: vault_t;
    b: bank_t;
    s: slot_t;
    f: flit_t;
    granted: boolean;
    other_granted: boolean;
    found: boolean;
    cadence_pick: boolean;
    idle: boolean;
  begin
    idle := switch_idle();
    for k: bank_t do
      pointer_access[k] := 0;
      flit_access[k] := 0;
      write_mask[k] := false;
      picked_bank[k] := false;
      written_bank[k] := false;
      tail_bank[k] := false;
      refill[k] := !prefetch[k].valid;
      for x: index_t do
        free_start[k][x] := free[k][x];
      end;
    end;
    for j: vault_t do
      vault_granted[j] := false;
    end;
    for j: link_t do
      if pointer_stage[j].valid then
        write_mask[pointer_stage[j].slot.bank] := true;
      end;
    end;

    -- vault ports and staging
    for j: vault_t do
      if ((ready >> j) & 1) = 1 & staging_count[j] > 0 then
        vault_takes(j, staging[j][0]);
        for k: 0..STAGING-1 do
          if k + 1 < STAGING then
            staging[j][k] := staging[j][k+1];
          end;
        end;
        undefine staging[j][STAGING-1];
        staging_count[j] := staging_count[j] - 1;
        staging_reserved[j] := staging_reserved[j] - 1;
      end;
      if dequeue[j].valid then
        staging[j][staging_count[j]] := dequeue[j].flit;
        staging_count[j] := staging_count[j] + 1;
        dequeue[j].valid := false;
        undefine dequeue[j].flit;
      end;
    end;

    -- flit SRAM reads of last cycle's picks, head update, slot freed
    for j: vault_t do
      if read_stage[j].valid then
        s := read_stage[j].slot;
        flit_access[s.bank] := flit_access[s.bank] + 1;
        assert flit_written[s.bank][s.index] "flit read before its write";
        dequeue[j].valid := true;
        dequeue[j].flit := data[s.bank][s.index];
        queue[j].head := read_stage[j].next;
        free[s.bank][s.index] := true;
        flit_written[s.bank][s.index] := false;
        pointer_written[s.bank][s.index] := false;
        undefine data[s.bank][s.index];
        undefine pointer[s.bank][s.index];
        set_owner(s, FREE, j);
        read_stage[j].valid := false;
        undefine read_stage[j].slot;
        undefine read_stage[j].next;
      end;
    end;

    -- dequeue pick: heads outside the written banks, one per bank, every second cycle per vault
    picks := 0;
    cadence_pick := false;
    for k: vault_t do
      v := (pick_first + k) % VAULTS;
      picked[v] := false;
      s := queue[v].head;
      if queue[v].count > 0 & !queue[v].chase
         & (PICK_IGNORES_WRITE_MASK | !write_mask[s.bank])
         & !picked_bank[s.bank] & picks < MAX_PICKS
         & staging_reserved[v] < STAGING then
        picked[v] := true;
        picks := picks + 1;
        picked_bank[s.bank] := true;
        pointer_access[s.bank] := pointer_access[s.bank] + 1;
        assert pointer_written[s.bank][s.index] "pointer read before its write";
        assert owner[s.bank][s.index].kind = QUEUED & owner[s.bank][s.index].vault = v
          "head slot not queued for its vault";
        set_owner(s, READING, v);
        read_stage[v].valid := true;
        read_stage[v].slot := s;
        read_stage[v].next := pointer[s.bank][s.index].next;
        queue[v].count := queue[v].count - 1;
        staging_reserved[v] := staging_reserved[v] + 1;
        if cadence.active & cadence.vault = v then
          cadence_pick := true;
        end;
      end;
    end;
    for k: vault_t do
      v := (pick_first + k) % VAULTS;
      if picked[v] then
        pick_first := (v + 1) % VAULTS;
      end;
    end;

    -- a head that could go and did not
    for j: vault_t do
      if picked[j] | queue[j].count = 0 | queue[j].chase
         | staging_reserved[j] = STAGING then
        stalled[j] := 0;
      elsif stalled[j] <= STALL_LIMIT then
        stalled[j] := stalled[j] + 1;
      end;
      queue[j].chase := picked[j];
    end;

    -- flit SRAM writes, one cycle after the pointer writes
    for j: link_t do
      if flit_stage[j].valid then
        s := flit_stage[j].slot;
        flit_access[s.bank] := flit_access[s.bank] + 1;
        data[s.bank][s.index] := flit_stage[j].flit;
        flit_written[s.bank][s.index] := true;
      end;
      flit_stage[j].valid := false;
      undefine flit_stage[j].vault;
      undefine flit_stage[j].slot;
      undefine flit_stage[j].next;
      undefine flit_stage[j].flit;
    end;

    -- pointer SRAM writes from the registered grants, queue count
    for j: link_t do
      if pointer_stage[j].valid then
        s := pointer_stage[j].slot;
        v := pointer_stage[j].vault;
        pointer_access[s.bank] := pointer_access[s.bank] + 1;
        pointer[s.bank][s.index].next := pointer_stage[j].next;
        pointer[s.bank][s.index].last := pointer_stage[j].flit.last;
        pointer_written[s.bank][s.index] := true;
        set_owner(s, QUEUED, v);
        queue[v].count := queue[v].count + 1;
        flit_stage[j] := pointer_stage[j];
      end;
      pointer_stage[j].valid := false;
      undefine pointer_stage[j].vault;
      undefine pointer_stage[j].slot;
      undefine pointer_stage[j].next;
      undefine pointer_stage[j].flit;
    end;

    for k: bank_t do
      assert pointer_access[k] <= 1 "two pointer SRAM accesses in one bank and cycle";
      assert flit_access[k] <= 1 "two flit SRAM accesses in one bank and cycle";
    end;

    -- cadence of a lone 4-flit packet
    if cadence.active then
      if cadence_pick then
        assert cadence.since = 2 "lone packet not picked every second cycle";
        cadence.picks := cadence.picks + 1;
        cadence.since := 0;
        if cadence.picks = MAX_FLITS then
          clear_cadence();
        end;
      end;
      if cadence.active & ((ready >> cadence.vault) & 1) = 0
         & staging_count[cadence.vault] > 0 then
        clear_cadence();
      end;
    end;

    -- enqueue arbitration and next-tail allocation
    other_granted := false;
    for k: link_t do
      l := (turn + k) % LINKS;
      granted := false;
      if l = 0 then header := header0; else header := header1; end;
      if source[l].busy | (header > 0 & source[l].tags < TAGS & source[l].packets < PACKETS) then
        if source[l].busy then
          v := source[l].vault;
          f.index := source[l].index;
          f.last := source[l].index + 1 = source[l].length;
        else
          v := (header - 1) / 3;
          f.index := 0;
          f.last := length_of(header) = 1;
        end;
        f.link := l;
        s := queue[v].tail;
        if (!lock[v].held | lock[v].link = l) & !written_bank[s.bank]
           & !vault_granted[v] then
          found := false;
          for m: 0..BANKS-1 do
            b := (s.bank + m) % BANKS;
            if !found & prefetch[b].valid & !tail_bank[b]
               & (m > 0 | !TAIL_AVOIDS_WRITTEN_BANK)
               & !(TAIL_AVOIDS_PREVIOUS_FLIT & source[l].busy & b = source[l].previous) then
              found := true;
              granted := true;
              written_bank[s.bank] := true;
              tail_bank[b] := true;
              pointer_stage[l].valid := true;
              pointer_stage[l].vault := v;
              pointer_stage[l].slot := s;
              pointer_stage[l].next.bank := b;
              pointer_stage[l].next.index := prefetch[b].index;
              pointer_stage[l].flit := f;
              set_owner(s, WRITING, v);
              queue[v].tail := pointer_stage[l].next;
              set_owner(queue[v].tail, TAIL, v);
              prefetch[b].valid := false;
              undefine prefetch[b].index;
            end;
          end;
        end;
      end;

      if granted then
        vault_granted[v] := true;
        assert expected_count[v] < EXPECTED "model bound on flits per vault";
        expected[v][expected_count[v]] := f;
        expected_count[v] := expected_count[v] + 1;
        if cadence.active & cadence.link != l then
          clear_cadence();
        end;
        if !source[l].busy then
          source[l].tags := source[l].tags + 1;
          source[l].packets := source[l].packets + 1;
          source[l].vault := v;
          source[l].length := length_of(header);
          source[l].index := 0;
          if source[l].length = MAX_FLITS & !other_granted & idle then
            cadence.active := true;
            cadence.link := l;
            cadence.vault := v;
            cadence.picks := 0;
            cadence.since := 0;
          end;
        end;
        if f.last then
          source[l].busy := false;
          undefine source[l].vault;
          undefine source[l].length;
          source[l].index := 0;
          undefine source[l].previous;
          lock[v].held := false;
          undefine lock[v].link;
        else
          source[l].busy := true;
          source[l].index := source[l].index + 1;
          source[l].previous := s.bank;
          lock[v].held := true;
          lock[v].link := l;
        end;
        other_granted := true;
      end;
    end;

    if cadence.active & cadence.since < 3 then
      cadence.since := cadence.since + 1;
    end;

    -- prefetch refill from the free-slot bitmap, find-first
    for k: bank_t do
      if refill[k] then
        found := false;
        for x: index_t do
          if !found & free_start[k][x] then
            found := true;
            free[k][x] := false;
            prefetch[k].valid := true;
            prefetch[k].index := x;
            owner[k][x].kind := PREFETCH;
            undefine owner[k][x].vault;
          end;
        end;
      end;
    end;
  end;
end;

-- gives a drained switch a move, so that the stuttering check reports only stuck traffic

rule "traffic finished"
  switch_idle() & forall l: link_t do source[l].packets = PACKETS end
==>
begin
  finished := !finished;
end;

startstate
begin
  pick_first := 0;
  finished := false;
  for b: bank_t do
    for x: index_t do
      free[b][x] := true;
      owner[b][x].kind := FREE;
      undefine owner[b][x].vault;
      pointer_written[b][x] := false;
      flit_written[b][x] := false;
      undefine pointer[b][x];
      undefine data[b][x];
    end;
    prefetch[b].valid := false;
    undefine prefetch[b].index;
  end;

  -- each vault starts with a tail slot, spread over the banks
  for v: vault_t do
    queue[v].head.bank := v % BANKS;
    queue[v].head.index := v / BANKS;
    queue[v].tail := queue[v].head;
    queue[v].count := 0;
    queue[v].chase := false;
    free[v % BANKS][v / BANKS] := false;
    owner[v % BANKS][v / BANKS].kind := TAIL;
    owner[v % BANKS][v / BANKS].vault := v;
    lock[v].held := false;
    undefine lock[v].link;
    read_stage[v].valid := false;
    undefine read_stage[v].slot;
    undefine read_stage[v].next;
    dequeue[v].valid := false;
    undefine dequeue[v].flit;
    undefine staging[v];
    staging_count[v] := 0;
    staging_reserved[v] := 0;
    checker[v].busy := false;
    undefine checker[v].link;
    checker[v].next := 0;
    undefine expected[v];
    expected_count[v] := 0;
    stalled[v] := 0;
  end;

  for l: link_t do
    pointer_stage[l].valid := false;
    undefine pointer_stage[l].vault;
    undefine pointer_stage[l].slot;
    undefine pointer_stage[l].next;
    undefine pointer_stage[l].flit;
    flit_stage[l] := pointer_stage[l];
    source[l].busy := false;
    undefine source[l].vault;
    undefine source[l].length;
    source[l].index := 0;
    undefine source[l].previous;
    source[l].tags := 0;
    source[l].packets := 0;
  end;

  clear_cadence();
end;

-- properties

invariant "every slot free, a tail or in exactly one queue"
  ownership_ok();

invariant "lone packet picked every second cycle"
  cadence.active -> cadence.since <= 2;

invariant "queued head picked within the stall limit"
  forall v: vault_t do stalled[v] <= STALL_LIMIT end;
