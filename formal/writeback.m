-- PART SELECT
-- The three pipelines share no state, so each run checks one of them
-- (1 tap queue, 2 moment loop, 3 Stokes sweep) and leaves the others idle.
const
  PART: 1;

-- TAP QUEUE SIZES
const
  WORDS: 4;                   -- tap words, port B reads WORDS-1-p
  SLOTS: 4;                   -- slots 0 to 2 take uploads, slot 3 takes scrubs
  SCRUB_SLOT: 3;
  CHECK_STAGE: 4;             -- a read makes its request in r+4, granted in r+5
  WRITE_AGE: 7;               -- a scrub is written at the first visit from r+7 on
  UPLOADS: 2;
  UPSETS: 2;                  -- single-bit upsets of tap words
  HOLDS: 1;                   -- faults of the kept pairs and the address parity
  ANY_ORDER: false;           -- the next read address is free, the visit bound is not checked

-- MOMENT LOOP SIZES
const
  BINS: 2;
  FRAMES: 2;                  -- M
  MOMENT_STAGES: 10;          -- s0 to s9
  READ_STAGE: 3;              -- read address to memory
  GUARD_LAST: 6;              -- the same-bin guard looks at s1 to s6

-- STOKES SIZES
const
  STOKES_BINS: 5;             -- a sweep still issues five cycles after its start
  INTERVALS: 2;               -- L
  PASS_WRITE: 7;              -- pass writes at the end of stage 7
  SWEEP_WRITE: 5;             -- sweep writes at the end of stage 5
  SWEEP_COUNT: 4;             -- a sweep read's error is counted in stage 4
  STOKES_UPSETS: 1;           -- single-bit upsets of standby Stokes words
  UPSET_BIN: 4;               -- the bin that they hit

-- RULES UNDER TEST
const
  SCRUB_DROP: true;           -- a read is stale after a write to its word in r to r+4
  SCRUB_BLOCK: true;          -- no request for a word that is queued, staged, taken or requested
  UPLOAD_CANCEL: true;        -- an upload merges into the entry of its word, the scrub slot too
  FRESH_SKIP: true;           -- a slot loaded in a cycle is not written in the next
  ROOM_RULE: true;            -- upload_ready needs two free upload slots, or one and no staged upload
  STALE_HELD: true;           -- the stale marks take a write held back by a parity failure
  BANK_BIT_KEPT: true;        -- an operation keeps the bank it was issued to
  SAME_BIN_GUARD: true;       -- a word waits in s0 for a same-bin write in flight
  GUARD_EVERY_WORD: true;     -- the guard stalls every word, ahead of the sequencer decision
  FLAG_PASS_DRAIN: true;      -- the flag pass waits for the retired bank to drain
  CUT_FRAME_CORRUPT: true;    -- a frame with missing words marks its interval corrupt
  SWAP_AFTER_DRAIN: true;     -- Stokes banks swap only with the pass drained
  SWEEP_CANCEL: true;         -- sweep operations in flight at the swap never write
  SWEEP_READ_CANCEL: true;    -- a formatter read cancels a same-cycle sweep write
  SWEEP_READ_WRITE_BACK: true; -- that read writes the word back in the sweep's slot, uncounted
  SWEEP_RESTART_IGNORED: true; -- a sweep start other than the swap is ignored while a sweep issues

type
  Port: 0..1;
  Word: 0..WORDS-1;
  Version: 0..UPLOADS;
  SlotIndex: 0..SLOTS-1;
  Age: 0..WRITE_AGE;

  TapWord: record
    version: Version;
    upset: boolean;
  end;

  -- A read in the check pipeline. Address, version and stale mark are
  -- undefined for a read that found no error, since only those make requests.
  TapRead: record
    address: Word;
    upset: boolean;
    version: Version;
    stale: boolean;
  end;

  Slot: record
    address: Word;            -- undefined for a free slot
    version: Version;
    upload: boolean;
  end;

  Request: record
    address: Word;            -- undefined without a request
    version: Version;
  end;

  Staged: record
    address: Word;            -- undefined without a staged upload
    version: Version;
    merge: 0..SLOTS;          -- SLOTS for the lowest free upload slot
  end;

  Bank: 0..1;
  Bin: 0..BINS-1;
  Count: 0..FRAMES+1;         -- FRAMES+1 stands for any overcount

  Operation: record
    bin: Bin;                 -- undefined for an empty stage
    start: boolean;           -- frame start, s0 only
    bank: Bank;
    first: boolean;
    value: Count;             -- word read in s3, undefined for the first frame
  end;

  FlagPass: enum { Idle, Swapped, Waiting, Reading };

  StokesBin: 0..STOKES_BINS-1;
  Accepted: 0..INTERVALS;

  StokesOperation: record
    bin: StokesBin;           -- undefined for an empty stage
    bank: Bank;
    value: Accepted;
    upset: boolean;           -- the word held the upset when it was read
    counted: boolean;         -- sweep read, counted in stage SWEEP_COUNT
  end;

var
  -- tap queue
  position: Word;             -- port A reads position, port B WORDS-1-position
  tap: array [Word] of TapWord;
  performed: array [Word] of Version;   -- last upload written
  latest: array [Word] of Version;      -- last upload taken
  waiting: array [Word] of Age;         -- cycles since the read of the queued scrub
  pipe: array [Port] of array [1..CHECK_STAGE] of TapRead;
  request: array [Port] of Request;     -- registered in r+5
  slot: array [SlotIndex] of Slot;
  fresh: array [SlotIndex] of boolean;  -- loaded at the end of the last cycle
  held: array [SlotIndex] of boolean;   -- due in the last cycle and not performed
  staged: Staged;
  ready: boolean;
  uploads: 0..UPLOADS;
  upsets: 0..UPSETS;
  holds: 0..HOLDS;

  -- moment loop
  stage: array [0..MOMENT_STAGES-1] of Operation;
  guard: array [1..GUARD_LAST] of boolean;   -- matches of the word in s0 by stage
  moment: array [Bank] of array [Bin] of Count;
  expected: array [Bank] of array [Bin] of Count;
  active: Bank;
  running: boolean;           -- an interval is in progress
  frames: Count;
  frame_words: 0..BINS;       -- words of the current frame taken so far
  corrupt: array [Bank] of boolean;
  next_bin: Bin;              -- bin of the next word in the frame
  flag_pass: FlagPass;        -- Swapped while bank_swap is high
  flag_bin: Bin;

  -- Stokes sweep
  stokes: array [Bank] of array [StokesBin] of Accepted;
  stokes_active: Bank;
  interval: 0..INTERVALS;     -- intervals of the long integration passed
  pass_next: 0..STOKES_BINS;  -- next bin to issue, STOKES_BINS when idle
  pass_stage: array [1..PASS_WRITE] of StokesOperation;
  long_swap: boolean;
  sweep_run: boolean;         -- the sweep is issuing
  sweep_next: StokesBin;      -- undefined while the sweep is idle
  sweep_stage: array [1..SWEEP_WRITE] of StokesOperation;
  products_ready: boolean;    -- the standby bank holds a finished long integration
  stokes_upset: array [Bank] of array [StokesBin] of boolean;
  stokes_upsets: 0..STOKES_UPSETS;
  upset_counts: 0..1;         -- counts of the last upset

-- TAP QUEUE
function read_address(port: Port): Word;
begin
  if port = 0 then return position; else return WORDS-1-position; endif;
end;

function slot_valid(i: SlotIndex): boolean;
begin
  return !isundefined(slot[i].address);
end;

-- The slot whose write is due at this port in this cycle, SLOTS for none. A
-- slot loaded or held back in the last cycle was compared with its old entry
-- then, so it waits for the next visit of its word.
function due_slot(port: Port): 0..SLOTS;
begin
  for i: SlotIndex do
    if slot_valid(i) then
      if slot[i].address = read_address(port) & !(FRESH_SKIP & fresh[i]) & !held[i] then
        return i;
      endif;
    endif;
  end;
  return SLOTS;
end;

-- Faults of the protected state: 1 and 2 hold back the due write of port A
-- or B (address parity, the write counts as made for the stale marks), 3 and
-- 4 skip it (an ahead or fresh copy, the write is not made at all), 5 and 6
-- drop the registered request of port A or B (a request copy). A lost grant
-- of channel V while its pulse is owed is the separate choice grant_lost.
function fault_applies(fault: 0..6): boolean;
begin
  if fault = 0 then return true; endif;
  if fault <= 4 then return due_slot((fault - 1) % 2) != SLOTS; endif;
  return !isundefined(request[fault - 5].address);
end;

function raised_any(): boolean;
begin
  return !isundefined(request[0].address) | !isundefined(request[1].address);
end;

-- A request is not made for a word with a queued entry, a staged upload, an
-- upload taken this cycle, or a registered request of either port.
function word_blocked(w: Word; upload_word: 0..WORDS; raised: array [Port] of boolean): boolean;
begin
  for i: SlotIndex do
    if slot_valid(i) then
      if slot[i].address = w then return true; endif;
    endif;
  end;
  if !isundefined(staged.address) then
    if staged.address = w then return true; endif;
  endif;
  if upload_word = w then return true; endif;
  for port: Port do
    if raised[port] then
      if request[port].address = w then return true; endif;
    endif;
  end;
  return false;
end;

function upload_kept(q: Word): boolean;
begin
  if performed[q] = latest[q] then return true; endif;
  if !isundefined(staged.address) then
    if staged.address = q & staged.version = latest[q] then return true; endif;
  endif;
  for i: SlotIndex do
    if slot_valid(i) then
      if slot[i].address = q & slot[i].upload & slot[i].version = latest[q] then return true; endif;
    endif;
  end;
  return false;
end;

ruleset upload_word: 0..WORDS do
ruleset upset_word: 0..WORDS do
ruleset fault: 0..6 do
ruleset grant_lost: boolean do
ruleset next_position: Word do
  rule "tap cycle"
    PART = 1 &
    (upload_word = WORDS | (uploads < UPLOADS & ready)) &
    (upset_word = WORDS | (upsets < UPSETS & !tap[upset_word].upset)) &
    (fault = 0 | (holds < HOLDS & fault_applies(fault))) &
    (!grant_lost | raised_any()) &
    (ANY_ORDER | next_position = (position + 1) % WORDS)
  ==>
  var reads: array [Port] of TapRead;
  var due: array [Port] of 0..SLOTS;
  var attempt: array [Port] of boolean;
  var done: array [Port] of boolean;
  var raised: array [Port] of boolean;
  var next_request: array [Port] of Request;
  var loaded: array [SlotIndex] of boolean;
  var freed: array [SlotIndex] of boolean;
  var next_held: array [SlotIndex] of boolean;
  var grant: 0..2;
  var scrub_merge: boolean;
  var merge: 0..SLOTS;
  var target: 0..SLOTS;
  var free_count: 0..SLOTS;
  var r: TapRead;
  var w: Word;
  var i: SlotIndex;
  begin
    for s: SlotIndex do
      loaded[s] := false;
      freed[s] := false;
      next_held[s] := false;
    end;
    if fault != 0 then holds := holds + 1; endif;

    -- reads, ahead of the writes of the cycle
    for port: Port do
      w := read_address(port);
      reads[port].upset := tap[w].upset;
      if tap[w].upset then
        reads[port].address := w;
        reads[port].version := tap[w].version;
      endif;
    end;

    -- performed writes
    for port: Port do
      due[port] := due_slot(port);
      attempt[port] := due[port] != SLOTS & fault != 3 + port;
      done[port] := attempt[port] & fault != 1 + port;
      if due[port] != SLOTS then
        i := due[port];
        w := slot[i].address;
        undefine waiting[w];
        if done[port] then
          tap[w].version := slot[i].version;
          tap[w].upset := false;
          if slot[i].upload then performed[w] := slot[i].version; endif;
          freed[i] := true;
        elsif attempt[port] then
          next_held[i] := true;
        endif;
      endif;
    end;

    -- stale marks take every write made this cycle, held back ones too
    for port: Port do
      if reads[port].upset then reads[port].stale := done[port] | (STALE_HELD & attempt[port]); endif;
      for k := 1 to CHECK_STAGE do
        if pipe[port][k].upset & SCRUB_DROP then
          for other: Port do
            if (done[other] | (STALE_HELD & attempt[other])) & read_address(other) = pipe[port][k].address then
              pipe[port][k].stale := true;
            endif;
          end;
        endif;
      end;
    end;

    -- requests in r+4, registered
    for port: Port do raised[port] := !isundefined(request[port].address) & fault != 5 + port; end;
    for port: Port do
      undefine next_request[port];
      r := pipe[port][CHECK_STAGE];
      if r.upset then
        if !(SCRUB_DROP & r.stale) & !(SCRUB_BLOCK & word_blocked(r.address, upload_word, raised)) then
          next_request[port].address := r.address;
          next_request[port].version := r.version;
        endif;
      endif;
    end;

    -- grant in r+5, port A first
    grant := 2;
    if !slot_valid(SCRUB_SLOT) & !grant_lost then
      if raised[0] then grant := 0; elsif raised[1] then grant := 1; endif;
    endif;
    scrub_merge := false;
    if grant != 2 & upload_word != WORDS & UPLOAD_CANCEL then
      scrub_merge := request[grant].address = upload_word;
    endif;

    -- upload taken this cycle, compared with the entries not written now
    merge := SLOTS;
    if upload_word != WORDS then
      for s: SlotIndex do
        if slot_valid(s) & !freed[s] then
          if slot[s].address = upload_word & (UPLOAD_CANCEL | s != SCRUB_SLOT) then merge := s; endif;
        endif;
      end;
      if scrub_merge then merge := SCRUB_SLOT; endif;
    endif;

    -- upload slots free in this cycle
    free_count := 0;
    for s := 0 to SCRUB_SLOT-1 do
      if !slot_valid(s) then free_count := free_count + 1; endif;
    end;

    -- the upload staged last cycle is loaded at the end of this one
    if !isundefined(staged.address) then
      target := staged.merge;
      if target = SLOTS then
        for s := SCRUB_SLOT-1 to 0 by -1 do
          if !slot_valid(s) then target := s; endif;
        end;
      endif;
      assert target != SLOTS "staged upload finds no free slot";
      if slot_valid(target) then
        if slot[target].address = staged.address then undefine waiting[staged.address]; endif;
      endif;
      slot[target].address := staged.address;
      slot[target].version := staged.version;
      slot[target].upload := true;
      loaded[target] := true;
    endif;

    -- the granted scrub is loaded into its slot at the end of this cycle
    if grant != 2 then
      assert !slot_valid(SCRUB_SLOT) "scrub granted without a free slot";
      w := request[grant].address;
      slot[SCRUB_SLOT].address := w;
      slot[SCRUB_SLOT].version := request[grant].version;
      slot[SCRUB_SLOT].upload := false;
      loaded[SCRUB_SLOT] := true;
      waiting[w] := CHECK_STAGE + 1;
    endif;

    -- A scrub is written at the first visit of its word from r+7 on. The
    -- grant comes in r+5, so a visit in that cycle is checked too.
    for port: Port do
      w := read_address(port);
      if tap[w].upset & !isundefined(waiting[w]) & !ANY_ORDER then
        if FRESH_SKIP then
          assert waiting[w] < WRITE_AGE "upset outlived the first visit after its scrub request";
        else
          assert waiting[w] < WRITE_AGE - 1 "upset outlived the first visit after its scrub request";
        endif;
      endif;
    end;

    for s: SlotIndex do
      if freed[s] & !loaded[s] then undefine slot[s]; endif;
      fresh[s] := loaded[s];
      held[s] := next_held[s] & !loaded[s];
    end;
    for s: SlotIndex do
      for t: SlotIndex do
        if s < t & slot_valid(s) & slot_valid(t) then
          assert slot[s].address != slot[t].address "two queued writes to one word";
        endif;
      end;
    end;

    -- upload port
    ready := upload_word = WORDS &
             (free_count >= 2 | (free_count = 1 & (isundefined(staged.address) | !ROOM_RULE)));
    undefine staged;
    if upload_word != WORDS then
      uploads := uploads + 1;
      latest[upload_word] := uploads;
      staged.address := upload_word;
      staged.version := uploads;
      staged.merge := merge;
    endif;

    -- single-bit upset, after the reads of this cycle
    if upset_word != WORDS then
      upsets := upsets + 1;
      tap[upset_word].upset := true;
    endif;

    -- advance
    for port: Port do
      for k := CHECK_STAGE to 2 by -1 do pipe[port][k] := pipe[port][k-1]; end;
      pipe[port][1] := reads[port];
    end;
    request := next_request;
    for q: Word do
      if !isundefined(waiting[q]) then
        if waiting[q] < WRITE_AGE then waiting[q] := waiting[q] + 1; endif;
      endif;
    end;
    position := next_position;
  end;
end;
end;
end;
end;
end;

invariant "an uploaded word never returns to older taps"
  PART != 1 | forall q: Word do tap[q].version = performed[q] end;

invariant "a taken upload is staged, queued or written"
  PART != 1 | forall q: Word do upload_kept(q) end;

-- MOMENT LOOP
function same_bin_in_flight(bin: Bin): boolean;
begin
  for k := 1 to GUARD_LAST do
    if !isundefined(stage[k].bin) then
      if stage[k].bin = bin then return true; endif;
    endif;
  end;
  return false;
end;

function bank_in_flight(bank: Bank): boolean;
begin
  for k := 1 to MOMENT_STAGES-1 do
    if !isundefined(stage[k].bin) then
      if stage[k].bank = bank then return true; endif;
    endif;
  end;
  return false;
end;

function standby(): Bank;
begin
  return 1 - active;
end;

-- The word in s0 would be issued as a reading operation.
function reads(op: Operation): boolean;
begin
  if !running then return false; endif;
  if op.start & frames = FRAMES then return false; endif;
  return !(frames = 1 & !op.start);
end;

-- A frame start offered now would end the interval.
function ends_interval(): boolean;
var counted: Count;
begin
  if !running then return false; endif;
  counted := frames;
  if !isundefined(stage[0].bin) then
    if stage[0].start & frames < FRAMES then counted := frames + 1; endif;
    if stage[0].start & frames = FRAMES then return false; endif;
  endif;
  return counted = FRAMES;
end;

-- Input choice: 0 no word, 1 the next word of the frame, 2 a frame start that
-- cuts the frame short.
ruleset input: 0..2 do
  rule "moment cycle"
    PART = 2 &
    (input != 2 | next_bin != 0) &
    -- Intervals are far longer than the flag pass, so the stream offers no
    -- interval-ending frame start while the pass of the last one is running.
    (flag_pass = Idle | input = 0 | (input = 1 & next_bin != 0) | !ends_interval())
  ==>
  var op: Operation;
  var stall: boolean;
  var bank: Bank;
  var leaving: Bin;
  begin
    undefine leaving;

    -- flag pass on the standby bank
    -- The pass becomes pending in the cycle after bank_swap and starts at the
    -- earliest one cycle later.
    if flag_pass = Reading then
      if !corrupt[standby()] then
        assert moment[standby()][flag_bin] = expected[standby()][flag_bin] "flag pass read a stale moment word";
      endif;
      if flag_bin = BINS-1 then
        flag_pass := Idle;
        undefine flag_bin;
      else
        flag_bin := flag_bin + 1;
      endif;
    elsif flag_pass = Waiting & (!FLAG_PASS_DRAIN | !bank_in_flight(standby())) then
      flag_pass := Reading;
      flag_bin := 0;
    elsif flag_pass = Swapped then
      flag_pass := Waiting;
    endif;

    -- s3 read
    -- The memory returns the old word when the same address is written in
    -- this cycle, so the read comes before the s9 write.
    op := stage[READ_STAGE];
    if !isundefined(op.bin) & !op.first then
      if BANK_BIT_KEPT then bank := op.bank; else bank := active; endif;
      stage[READ_STAGE].value := moment[bank][op.bin];
    endif;

    -- s9 write
    op := stage[MOMENT_STAGES-1];
    if !isundefined(op.bin) then
      if BANK_BIT_KEPT then bank := op.bank; else bank := active; endif;
      if op.first then
        moment[bank][op.bin] := 1;
      elsif op.value < FRAMES+1 then
        moment[bank][op.bin] := op.value + 1;
      endif;
    endif;

    -- same-bin guard
    op := stage[0];
    stall := false;
    if !isundefined(op.bin) & SAME_BIN_GUARD then
      if GUARD_EVERY_WORD then
        for k := 1 to GUARD_LAST do
          if guard[k] then stall := true; endif;
        end;
      else
        stall := reads(op) & same_bin_in_flight(op.bin);
      endif;
    endif;

    -- s0 decision
    if !isundefined(op.bin) & !stall then
      leaving := op.bin;
      if op.start & (!running | frames = FRAMES) then
        if running then
          if frame_words < BINS & CUT_FRAME_CORRUPT then corrupt[active] := true; endif;
          active := standby();
          flag_pass := Swapped;
        endif;
        running := true;
        frames := 1;
        frame_words := 0;
        op.first := true;
        corrupt[active] := false;
        for b: Bin do expected[active][b] := 0; end;
      elsif !running then
        undefine op;
      else
        op.first := frames = 1 & !op.start;
        if op.start then
          if frame_words < BINS & CUT_FRAME_CORRUPT then corrupt[active] := true; endif;
          frames := frames + 1;
          frame_words := 0;
        endif;
      endif;
      if !isundefined(op.bin) then
        frame_words := frame_words + 1;
        op.bank := active;
        undefine op.start;
        expected[active][op.bin] := expected[active][op.bin] + 1;
      endif;
    endif;

    -- advance
    for k := MOMENT_STAGES-1 to 2 by -1 do stage[k] := stage[k-1]; end;
    if stall then
      undefine stage[1];
      for k := GUARD_LAST to 2 by -1 do guard[k] := guard[k-1]; end;
      guard[1] := false;
    else
      stage[1] := op;
      undefine stage[0];
      undefine guard;
      if input = 1 then
        stage[0].bin := next_bin;
        stage[0].start := next_bin = 0;
        next_bin := (next_bin + 1) % BINS;
      elsif input = 2 then
        stage[0].bin := 0;
        stage[0].start := true;
        next_bin := 1 % BINS;
      endif;

      -- The matches are found before the sequencer decides on the word ahead,
      -- so that word counts in s1 even when it was dropped.
      if input != 0 then
        for k := 1 to GUARD_LAST do guard[k] := false; end;
        if !isundefined(leaving) then
          if leaving = stage[0].bin then guard[1] := true; endif;
        endif;
        for k := 2 to GUARD_LAST do
          if !isundefined(stage[k].bin) then
            if stage[k].bin = stage[0].bin then guard[k] := true; endif;
          endif;
        end;
      endif;
    endif;
  end;
end;

-- STOKES SWEEP
function pass_drained(): boolean;
begin
  for k := 1 to PASS_WRITE do
    if !isundefined(pass_stage[k].bin) then return false; endif;
  end;
  return true;
end;

function write_back_in_flight(): boolean;
begin
  for k := 1 to SWEEP_WRITE do
    if !isundefined(sweep_stage[k].bin) then
      if !sweep_stage[k].counted then return true; endif;
    endif;
  end;
  return false;
end;

function write_back_due(format_bin: 0..STOKES_BINS): boolean;
begin
  if isundefined(sweep_stage[SWEEP_WRITE].bin) | format_bin = STOKES_BINS then return false; endif;
  return SWEEP_READ_WRITE_BACK & format_bin = sweep_stage[SWEEP_WRITE].bin;
end;

-- The read port takes at most one read per six cycles, so no read comes in the
-- cycle in which the write-back of the last one is written.
function write_back_writes(): boolean;
begin
  if isundefined(sweep_stage[SWEEP_WRITE].bin) then return false; endif;
  return !sweep_stage[SWEEP_WRITE].counted;
end;

function sweep_drained(): boolean;
begin
  for k := 1 to SWEEP_WRITE do
    if !isundefined(sweep_stage[k].bin) then return false; endif;
  end;
  return true;
end;

-- With 1,024 bins the operations still in flight when a sweep stops are of bins
-- 1,019 to 1,023, which a restarted sweep reaches 1,019 cycles later at the
-- earliest, and a formatter write-back ends ten cycles after the sweep read of
-- its bin. With five bins a restarted sweep would meet both, so a start after
-- the sweep stopped comes only once its pipeline has drained, and no start comes
-- while a write-back is in flight or issued.
function start_allowed(format_bin: 0..STOKES_BINS): boolean;
begin
  if !sweep_run & !sweep_drained() then return false; endif;
  return !write_back_in_flight() & !write_back_due(format_bin);
end;

-- Choices per cycle: a sweep start other than the long-integration swap (an
-- interval start or the timer), the start of the next interval's pass, a
-- formatter read of the standby bank (STOKES_BINS for none) and an upset of the
-- standby word of bin UPSET_BIN. Every read is taken at the end of the
-- cycle, ahead of that cycle's writes.
ruleset restart: boolean do
ruleset start_pass: boolean do
ruleset format_bin: 0..STOKES_BINS do
ruleset upset: boolean do
  rule "Stokes cycle"
    PART = 3 &
    (!start_pass | pass_next = STOKES_BINS & pass_drained() & interval < INTERVALS) &
    (!restart | start_allowed(format_bin)) &
    (format_bin = STOKES_BINS | !write_back_writes()) &
    (!upset | stokes_upsets < STOKES_UPSETS)
  ==>
  var swap_next: boolean;
  var issue: boolean;
  var write_back: boolean;
  var pass_op: StokesOperation;
  var pass_write: StokesOperation;
  var sweep_op: StokesOperation;
  var sweep_write: StokesOperation;
  var format_op: StokesOperation;
  begin
    -- upset of a standby word
    if upset then
      stokes_upset[1 - stokes_active][UPSET_BIN] := true;
      stokes_upsets := stokes_upsets + 1;
    endif;

    -- error count of the sweep read in its count stage
    if !isundefined(sweep_stage[SWEEP_COUNT].bin) then
      if sweep_stage[SWEEP_COUNT].counted & sweep_stage[SWEEP_COUNT].upset then
        if upset_counts = 1 then
          error "upset counted twice";
        endif;
        upset_counts := 1;
      endif;
    endif;

    -- long-integration swap
    -- long_swap follows the cycle in which the pass is seen drained.
    swap_next := interval = INTERVALS & pass_next = STOKES_BINS & !long_swap &
                 (pass_drained() | !SWAP_AFTER_DRAIN);
    issue := sweep_run & format_bin = STOKES_BINS & !long_swap;

    -- writes of this cycle
    pass_write := pass_stage[PASS_WRITE];
    sweep_write := sweep_stage[SWEEP_WRITE];
    write_back := false;
    if !isundefined(sweep_write.bin) then
      if (long_swap & SWEEP_CANCEL) | (SWEEP_READ_CANCEL & format_bin = sweep_write.bin) then
        write_back := SWEEP_READ_WRITE_BACK & SWEEP_READ_CANCEL & !long_swap & format_bin = sweep_write.bin;
        undefine sweep_write;
      endif;
    endif;

    -- formatter read
    if format_bin != STOKES_BINS then
      if !isundefined(sweep_write.bin) then
        if sweep_write.bin = format_bin then
          error "formatter read of a word written in the same cycle";
        endif;
      endif;
      if !isundefined(pass_write.bin) then
        if pass_write.bank != stokes_active & pass_write.bin = format_bin then
          error "formatter read of a word written in the same cycle";
        endif;
      endif;
      if products_ready then
        assert stokes[1-stokes_active][format_bin] = INTERVALS "formatter read an unfinished product";
      endif;
      if write_back then
        format_op.bin := format_bin;
        format_op.bank := 1 - stokes_active;
        format_op.value := stokes[1 - stokes_active][format_bin];
        format_op.upset := stokes_upset[1 - stokes_active][format_bin];
        format_op.counted := false;
      endif;
    endif;

    -- pass read
    if pass_next < STOKES_BINS then
      if !isundefined(pass_write.bin) then
        assert !(pass_write.bank = stokes_active & pass_write.bin = pass_next) "Stokes pass read of a word written in the same cycle";
      endif;
      pass_op.bin := pass_next;
      pass_op.bank := stokes_active;
      if interval = 1 then
        pass_op.value := 1;
      else
        assert stokes[stokes_active][pass_next] = interval - 1 "Stokes pass read a stale word";
        pass_op.value := stokes[stokes_active][pass_next] + 1;
      endif;
    endif;

    -- sweep read
    if issue then
      if !isundefined(sweep_write.bin) then
        if sweep_write.bin = sweep_next then
          error "sweep read of a word written in the same cycle";
        endif;
      endif;
      if !isundefined(pass_write.bin) then
        if pass_write.bank != stokes_active & pass_write.bin = sweep_next then
          error "sweep read of a word written in the same cycle";
        endif;
      endif;
      sweep_op.bin := sweep_next;
      sweep_op.bank := 1 - stokes_active;
      sweep_op.value := stokes[1 - stokes_active][sweep_next];
      sweep_op.upset := stokes_upset[1 - stokes_active][sweep_next];
      sweep_op.counted := true;
    endif;

    -- pass and sweep writes
    if !isundefined(pass_write.bin) then
      stokes[pass_write.bank][pass_write.bin] := pass_write.value;
      stokes_upset[pass_write.bank][pass_write.bin] := false;
    endif;
    if !isundefined(sweep_write.bin) then
      assert sweep_write.bank != stokes_active "sweep write landed in the active Stokes bank";
      stokes[sweep_write.bank][sweep_write.bin] := sweep_write.value;
      stokes_upset[sweep_write.bank][sweep_write.bin] := false;
    endif;

    -- advance pass
    for k := PASS_WRITE to 2 by -1 do pass_stage[k] := pass_stage[k-1]; end;
    undefine pass_stage[1];
    if pass_next < STOKES_BINS then
      pass_stage[1] := pass_op;
      pass_next := pass_next + 1;
    endif;

    -- advance sweep
    for k := SWEEP_WRITE to 2 by -1 do sweep_stage[k] := sweep_stage[k-1]; end;
    undefine sweep_stage[1];
    if issue then sweep_stage[1] := sweep_op; endif;
    if write_back then sweep_stage[1] := format_op; endif;

    if long_swap | (restart & (!sweep_run | !SWEEP_RESTART_IGNORED)) then
      sweep_run := true;
      sweep_next := 0;
    elsif issue then
      if sweep_next = STOKES_BINS-1 then
        sweep_run := false;
        undefine sweep_next;
      else
        sweep_next := sweep_next + 1;
      endif;
    endif;

    if long_swap then
      if SWEEP_CANCEL then undefine sweep_stage; endif;
      stokes_active := 1 - stokes_active;
      interval := 0;
      products_ready := true;
    endif;
    long_swap := swap_next;

    if start_pass then
      interval := interval + 1;
      pass_next := 0;
    endif;
  end;
end;
end;
end;
end;

startstate
begin
  position := 0;
  for q: Word do
    tap[q].version := 0;
    tap[q].upset := false;
    performed[q] := 0;
    latest[q] := 0;
  end;
  undefine waiting;
  for port: Port do
    for k := 1 to CHECK_STAGE do
      undefine pipe[port][k];
      pipe[port][k].upset := false;
    end;
  end;
  undefine request;
  undefine slot;
  for s: SlotIndex do
    fresh[s] := false;
    held[s] := false;
  end;
  undefine staged;
  ready := true;
  uploads := 0;
  upsets := 0;
  holds := 0;

  undefine stage;
  undefine guard;
  for b: Bank do
    for k: Bin do
      moment[b][k] := 0;
      expected[b][k] := 0;
    end;
  end;
  active := 0;
  running := false;
  frames := 0;
  frame_words := 0;
  for b: Bank do corrupt[b] := false; end;
  next_bin := 0;
  flag_pass := Idle;
  undefine flag_bin;

  for b: Bank do
    for k: StokesBin do
      stokes[b][k] := 0;
    end;
  end;
  stokes_active := 0;
  interval := 0;
  pass_next := STOKES_BINS;
  undefine pass_stage;
  long_swap := false;
  sweep_run := false;
  undefine sweep_next;
  undefine sweep_stage;
  products_ready := false;
  for b: Bank do
    for k: StokesBin do
      stokes_upset[b][k] := false;
    end;
  end;
  stokes_upsets := 0;
  upset_counts := 0;
end;
