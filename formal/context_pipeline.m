-- context pipeline of the reassembler, one rule firing per clock cycle

const
  SLOTS: 2;
  SEQS: 8;
  FRAGS: 2;
  PAGES: 2;
  QUOTA: 2;
  DELAY: 3;
  FIDS: 2;

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  high_t: 0..(SEQS/SLOTS)-1;
  frag_t: 0..FRAGS-1;
  count_t: 0..FRAGS;
  page_t: 0..PAGES-1;
  page_count_t: 0..PAGES;
  delay_t: 0..DELAY-1;
  fid_t: 0..FIDS-1;
  state_t: enum { IDLE, OPEN, DROPPED, COMPLETE, DONE };
  kind_t: enum { FRAGMENT, SCAN, LOAD, RELEASE };
  word_kind_t: enum { FIELDS, PAYLOAD };
  head_t: enum { EMPTY, LOADING, LOAD_WAIT, FIELDS_READ, ACTIVE, RELEASING, RELEASE_WAIT };
  choice_t: 0..(SEQS * FRAGS * 3);

  context_t: record
    state: state_t;
    high: high_t;
    received: array [frag_t] of boolean;
    last_known: boolean;
    last_index: frag_t;
    last_payload: boolean;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    seq: seq_t;
    index: frag_t;
    last: boolean;
    payload: boolean;
    expired: boolean;
    fid: fid_t;
  end;

  pending_t: record
    valid: boolean;
    slot: slot_t;
    word: context_t;
  end;

  decision_t: record
    fid: fid_t;
    store: boolean;
    slot: slot_t;
    seq: seq_t;
    index: frag_t;
    page: page_t;
    complete: boolean;
  end;

  line_t: record
    valid: boolean;
    kind: word_kind_t;
    last: boolean;
    fid: fid_t;
  end;

  row_write_t: record
    valid: boolean;
    kind: word_kind_t;
    last: boolean;
  end;

  page_entry_t: record
    owned: boolean;
    owner: slot_t;
    index: frag_t;
    written: boolean;
  end;

var
  -- link framer
  words_left: 0..2;
  next_kind: word_kind_t;
  fragment_fid: fid_t;
  header_valid: boolean;
  header: op_t;
  single_word: boolean;

  -- context memory, pipeline and shadow copy
  ram: array [slot_t] of context_t;
  shadow: array [slot_t] of context_t;
  read_last: boolean;
  op_s: op_t;
  op_u: op_t;
  word_u: context_t;
  pending: pending_t;

  -- page table and payload
  page: array [page_t] of page_entry_t;
  fields_seq: array [slot_t] of seq_t;
  decision: decision_t;
  line: array [delay_t] of line_t;
  row_write: row_write_t;

  -- transmit
  ready: array [slot_t] of boolean;
  head: head_t;
  head_slot: slot_t;
  head_last: frag_t;
  head_payload: boolean;


-- two frame numbers on slot 0 and one on slot 1 reach a wrap eviction, a late
-- fragment and both outcomes of the index compare; frames 0 and 2 are one fragment
-- with payload, or two with the second one with or without payload, and frame 1 is
-- one fragment with payload to keep the run within its time
function allowed_header(code: 0..(SEQS * FRAGS * 3) - 1): boolean;
var seq: seq_t;
var index: frag_t;
var kind: 0..2;
begin
  seq := (code / 3) % SEQS;
  index := code / (3 * SEQS);
  kind := code % 3;
  if !(seq = 0 | seq = 2 | seq = 1) then
    return false;
  endif;
  if seq = 1 then
    return index = 0 & kind = 1;
  endif;
  return !(index = 1 & kind = 0) & !(index = 0 & kind = 2);
end;

function high_of(s: seq_t): high_t;
begin
  return s / SLOTS;
end;

function pages_held(): page_count_t;
var n: page_count_t;
begin
  n := 0;
  for p: page_t do
    if page[p].owned then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_word(var w: context_t);
begin
  w.state := IDLE;
  undefine w.high;
  for f: frag_t do
    w.received[f] := false;
  endfor;
  w.last_known := false;
  undefine w.last_index;
  undefine w.last_payload;
end;

procedure clear_op(var o: op_t);
begin
  o.valid := false;
  undefine o.kind;
  undefine o.slot;
  undefine o.seq;
  undefine o.index;
  undefine o.last;
  undefine o.payload;
  undefine o.expired;
  undefine o.fid;
end;

procedure clear_line(var l: line_t);
begin
  l.valid := false;
  undefine l.kind;
  undefine l.last;
  undefine l.fid;
end;

procedure free_pages(s: slot_t);
begin
  undefine fields_seq[s];
  for p: page_t do
    if page[p].owned & page[p].owner = s then
      page[p].owned := false;
      undefine page[p].owner;
      undefine page[p].index;
      page[p].written := false;
    endif;
  endfor;
end;

function same_word(a: context_t; b: context_t): boolean;
begin
  if a.state != b.state | a.last_known != b.last_known then
    return false;
  endif;
  for f: frag_t do
    if a.received[f] != b.received[f] then
      return false;
    endif;
  endfor;
  if isundefined(a.high) != isundefined(b.high) then
    return false;
  endif;
  if !isundefined(a.high) & a.high != b.high then
    return false;
  endif;
  if a.last_known & (a.last_index != b.last_index | a.last_payload != b.last_payload) then
    return false;
  endif;
  return true;
end;

function is_complete(w: context_t): boolean;
begin
  if !w.last_known then
    return false;
  endif;
  for f: frag_t do
    if f <= w.last_index & !w.received[f] then
      return false;
    endif;
  endfor;
  return true;
end;

-- update stage: the decision of one operation on its selected context word
procedure update(o: op_t; w: context_t);
var n: context_t;
var write: boolean;
var dh: high_t;
var take: boolean;
var opened: boolean;
var found: boolean;
var chosen: page_t;
begin
  n := w;
  write := false;
  if o.kind = FRAGMENT then
    decision.fid := o.fid;
    decision.store := false;
    decision.slot := o.slot;
    decision.seq := o.seq;
    decision.index := o.index;
    undefine decision.page;
    decision.complete := false;
    take := false;
    opened := false;
    if w.state = IDLE then
      opened := true;
    else
      dh := (high_of(o.seq) + SEQS / SLOTS - w.high) % (SEQS / SLOTS);
      if dh = 0 then
        if w.state = OPEN & !w.received[o.index]
           & !(o.last & (w.last_known | (exists f: frag_t do f > o.index & w.received[f] end)))
           & !(!o.last & w.last_known & o.index >= w.last_index) then
          take := true;
        endif;
      elsif dh < (SEQS / SLOTS) / 2 then
        if w.state = OPEN then
          free_pages(o.slot);
          opened := true;
        elsif w.state = DROPPED | w.state = DONE then
          opened := true;
        endif;
      endif;
    endif;
    if opened then
      clear_word(n);
      n.state := OPEN;
      n.high := high_of(o.seq);
      take := true;
      write := true;
    endif;
    if take then
      write := true;
      found := !o.payload;
      if o.payload & pages_held() < QUOTA then
        for p: page_t do
          if !found & !page[p].owned then
            found := true;
            chosen := p;
          endif;
        endfor;
      endif;
      if !found then
        free_pages(o.slot);
        clear_word(n);
        n.state := DROPPED;
        n.high := high_of(o.seq);
      else
        if o.payload then
          page[chosen].owned := true;
          page[chosen].owner := o.slot;
          page[chosen].index := o.index;
          page[chosen].written := false;
          decision.page := chosen;
        endif;
        decision.store := true;
        n.received[o.index] := true;
        if o.last then
          n.last_known := true;
          n.last_index := o.index;
          n.last_payload := o.payload;
        endif;
        if is_complete(n) then
          n.state := COMPLETE;
          decision.complete := true;
          if !o.payload then
            ready[o.slot] := true;
          endif;
        endif;
      endif;
    endif;
    if !o.payload then
      undefine decision;
    endif;
  elsif o.kind = SCAN then
    if w.state = OPEN & o.expired then
      free_pages(o.slot);
      n.state := DROPPED;
      for f: frag_t do
        n.received[f] := false;
      endfor;
      n.last_known := false;
      undefine n.last_index;
      undefine n.last_payload;
      write := true;
    endif;
  elsif o.kind = LOAD then
    assert w.state = COMPLETE "load of a context that is not complete";
    assert head = LOAD_WAIT & head_slot = o.slot "load for no head";
    head_last := w.last_index;
    head_payload := w.last_payload;
    head := FIELDS_READ;
  else
    assert w.state = COMPLETE "release of a context that is not complete";
    assert head = RELEASE_WAIT & head_slot = o.slot "release for no head";
    free_pages(o.slot);
    n.state := DONE;
    write := true;
    head := EMPTY;
    undefine head_slot;
    undefine head_last;
    undefine head_payload;
  endif;
  if write then
    assert !pending.valid "pending update overwritten before its write";
    pending.valid := true;
    pending.slot := o.slot;
    pending.word := n;
    shadow[o.slot] := n;
  endif;
end;

startstate
begin
  words_left := 0;
  undefine next_kind;
  fragment_fid := 0;
  header_valid := false;
  clear_op(header);
  single_word := false;
  for s: slot_t do
    clear_word(ram[s]);
    clear_word(shadow[s]);
    undefine fields_seq[s];
    ready[s] := false;
  endfor;
  read_last := false;
  clear_op(op_s);
  clear_op(op_u);
  clear_word(word_u);
  pending.valid := false;
  undefine pending.slot;
  clear_word(pending.word);
  for p: page_t do
    page[p].owned := false;
    undefine page[p].owner;
    undefine page[p].index;
    page[p].written := false;
  endfor;
  undefine decision;
  for d: delay_t do
    clear_line(line[d]);
  endfor;
  row_write.valid := false;
  undefine row_write.kind;
  undefine row_write.last;
  head := EMPTY;
  undefine head_slot;
  undefine head_last;
  undefine head_payload;
end;

procedure cycle(choice: choice_t; expired: boolean; scan: boolean; scan_slot: slot_t; tx: 0..1);
var accept: boolean;
var accepted_header: boolean;
var issue: op_t;
var selected: context_t;
var exit_word: line_t;
var old_pending: pending_t;
var write_now: boolean;
var code: 0..(SEQS * FRAGS * 3);
var kind: 0..2;
var new_header: op_t;
begin
  old_pending := pending;
  exit_word := line[DELAY - 1];

  -- input word; headers are never taken right after a one-word fragment
  accept := choice != 0 & !single_word;
  accepted_header := accept & words_left = 0;
  clear_op(new_header);
  if accepted_header then
    code := choice - 1;
    kind := code % 3;
    new_header.valid := true;
    new_header.kind := FRAGMENT;
    new_header.seq := (code / 3) % SEQS;
    new_header.slot := new_header.seq % SLOTS;
    new_header.index := code / (3 * SEQS);
    new_header.last := kind != 0;
    new_header.payload := kind != 2;
    new_header.expired := false;
    new_header.fid := (fragment_fid + 1) % FIDS;
  endif;

  -- issue slot: a waiting header, else a background operation
  clear_op(issue);
  if header_valid then
    issue := header;
  elsif !read_last & !accepted_header then
    if head = RELEASING then
      issue.valid := true;
      issue.kind := RELEASE;
      issue.slot := head_slot;
      head := RELEASE_WAIT;
    elsif head = LOADING then
      issue.valid := true;
      issue.kind := LOAD;
      issue.slot := head_slot;
      head := LOAD_WAIT;
    elsif scan then
      issue.valid := true;
      issue.kind := SCAN;
      issue.slot := scan_slot;
      issue.expired := expired;
    endif;
  endif;

  -- payload rows are written one cycle after their last word leaves the delay line
  if row_write.valid then
    if decision.store then
      if row_write.kind = FIELDS then
        fields_seq[decision.slot] := decision.seq;
      else
        if page[decision.page].owned then
          assert page[decision.page].owner = decision.slot & page[decision.page].index = decision.index
            & shadow[decision.slot].high = high_of(decision.seq)
            & (shadow[decision.slot].state = OPEN | shadow[decision.slot].state = COMPLETE)
            "row written into a page of another frame";
          page[decision.page].written := true;
        endif;
      endif;
      if row_write.last & decision.complete then
        ready[decision.slot] := true;
      endif;
    endif;
    if row_write.last then
      undefine decision;
    endif;
    row_write.valid := false;
    undefine row_write.kind;
    undefine row_write.last;
  endif;
  if exit_word.valid then
    assert decision.fid = exit_word.fid "word meets the decision of another fragment";
    row_write.valid := true;
    row_write.kind := exit_word.kind;
    row_write.last := exit_word.last;
  endif;
  for d := DELAY - 1 to 1 by -1 do
    line[d] := line[d - 1];
  endfor;
  clear_line(line[0]);
  if accept & !accepted_header then
    line[0].valid := true;
    line[0].kind := next_kind;
    line[0].last := words_left = 1;
    line[0].fid := fragment_fid;
  endif;

  -- transmit side
  if head = EMPTY & (exists s: slot_t do ready[s] end) then
    for s: slot_t do
      if head = EMPTY & ready[s] then
        head := LOADING;
        head_slot := s;
        ready[s] := false;
      endif;
    endfor;
  elsif head = FIELDS_READ then
    head := ACTIVE;
  elsif head = ACTIVE & tx = 1 then
    head := RELEASING;
  endif;

  -- write of the pending update in a cycle without a read
  write_now := !issue.valid & old_pending.valid;

  -- update stage, then select stage with the pending update of the cycle's start
  if op_s.valid then
    if old_pending.valid & old_pending.slot = op_s.slot then
      selected := old_pending.word;
    else
      selected := ram[op_s.slot];
    endif;
    assert same_word(selected, shadow[op_s.slot]) "selected context differs from the latest update";
  endif;
  if write_now then
    pending.valid := false;
  endif;
  if op_u.valid then
    update(op_u, word_u);
  endif;
  if write_now then
    ram[old_pending.slot] := old_pending.word;
  endif;

  -- advance the context pipeline
  op_u := op_s;
  if op_s.valid then
    word_u := selected;
  else
    clear_word(word_u);
  endif;
  op_s := issue;
  read_last := issue.valid;

  -- framer
  single_word := false;
  if accepted_header then
    fragment_fid := new_header.fid;
    header_valid := true;
    header := new_header;
    words_left := 0;
    if new_header.payload then
      words_left := words_left + 1;
    endif;
    if words_left = 0 then
      single_word := true;
    endif;
    next_kind := PAYLOAD;
  else
    header_valid := false;
    clear_op(header);
    if accept then
      words_left := words_left - 1;
      next_kind := PAYLOAD;
      if words_left = 0 then
        undefine next_kind;
      endif;
    endif;
  endif;

end;

-- choice 0 offers no word, choice k > 0 offers a header word when one is due
-- (sequence, index and one of: not last, last with payload, last without payload)
ruleset choice: choice_t; expired: boolean; scan: boolean; scan_slot: slot_t; tx: 0..1 do
  rule "clock"
    (choice = 0 | words_left = 0 | choice = 1)
    & (choice = 0 | !single_word)
    & (scan = expired) & (scan | scan_slot = 0)
    & (choice <= 1 | allowed_header(choice - 1))
    & (tx = 0 | head = ACTIVE)
  ==>
  begin
    cycle(choice, expired, scan, scan_slot, tx);
  end;
end;

-- sixteen cycles without a word, a scan or a transmit event leave every stage empty
function drained(): boolean;
begin
  return !header_valid & !op_s.valid & !op_u.valid & !pending.valid & !row_write.valid
    & (forall d: delay_t do !line[d].valid end)
    & (head = EMPTY | head = ACTIVE)
    & (head = ACTIVE | (forall t: slot_t do !ready[t] end));
end;

rule "sixteen quiet cycles"
  true
==>
begin
  for i: 1..16 do
    cycle(0, false, false, 0, 0);
  endfor;
  assert drained() "pipeline does not drain";
end;

invariant "one operation per two cycles"
  !(op_s.valid & op_u.valid);

invariant "page owned by an open or complete frame"
  forall p: page_t do
    !page[p].owned
    | ((shadow[page[p].owner].state = OPEN | shadow[page[p].owner].state = COMPLETE)
       & shadow[page[p].owner].received[page[p].index])
  end;

function frame_readable(): boolean;
var matches: 0..PAGES;
begin
  for f: frag_t do
    if f < head_last | (f = head_last & head_payload) then
      matches := 0;
      for p: page_t do
        if page[p].owned & page[p].owner = head_slot & page[p].index = f then
          if !page[p].written then
            return false;
          endif;
          matches := matches + 1;
        endif;
      endfor;
      if matches != 1 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- the controller may read any word of its frame in any cycle, again after an error
invariant "transmitted frame has every row written in its own pages"
  head != ACTIVE | frame_readable();

invariant "quota held"
  pages_held() <= QUOTA;
