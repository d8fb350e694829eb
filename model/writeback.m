-- TYPES AND SIZES

-- Eviction beats that hold wbb_ready low: none (release 1.0), a beat in the
-- skid register (release 1.1), a beat in the stage or the skid register, or
-- also a beat at the pins from its handshake (release 1.2).
type
  Hold: enum {HOLD_NONE, HOLD_SKID, HOLD_LATE, HOLD_NEW};

-- The modelled WBB entries are kept in full. Lines that snoops take from
-- other entries appear only as reads in the write-back queue, which pin
-- their entry until the second row is reported.
const
  HOLD_RULE: HOLD_NEW;
  WBB_COUNT: 2;
  LINE_COUNT: 3;
  READ_DEPTH: 1;          -- lines queued behind the one being read

  NO_ENTRY: WBB_COUNT;
  OTHER_LINE: WBB_COUNT;  -- a snoop takes a line of another entry
  NO_SNOOP: WBB_COUNT + 1;
  FIRST_FREE: 1 + WBB_COUNT * LINE_COUNT;

type
  Entry: 0..WBB_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Beat: 0..1;
  Slot: 0..READ_DEPTH-1;
  Pick: 0..WBB_COUNT;                   -- an entry or NO_ENTRY
  Snoop: 0..WBB_COUNT+1;                -- an entry, OTHER_LINE or NO_SNOOP
  Post: 0..FIRST_FREE+WBB_COUNT-1;      -- nothing, each allocate, each free
  Source: enum {ENTRY, OTHER};
  Request: enum {NO_REQUEST, ALLOCATE, FREE};

  ReadLine: record
    valid: boolean;
    source: Source;
    entry: Entry;         -- modelled entries only
    line: Line;
  end;

var

-- DEVICE CACHE

  cache: array [Entry] of record
    valid: boolean;
    line: Line;
    beats: 0..2;          -- eviction beats handshaken
    pulled: boolean;      -- GO-WritePull received
  end;
  request: record         -- wbb_ request, held until the handshake
    op: Request;
    entry: Entry;
    line: Line;
  end;

-- WBB COPY

  copy: array [Entry] of record
    valid: boolean;
    line: Line;
    beat0: boolean;
    beat1: boolean;
    taken: boolean;
    pulled: boolean;
  end;
  portEvent: record       -- wbb_ transfer registered at the port
    valid: boolean;
    op: Request;
    entry: Entry;
    line: Line;
  end;
  pulledEvent: record     -- GO-WritePull registered at the monitor
    valid: boolean;
    entry: Entry;
  end;
  notices: array [Entry] of record    -- WBB notices in the pull output, oldest first
    valid: boolean;
    entry: Entry;
  end;
  wbbReady: boolean;

-- WRITE-BACK DATA PATH

  rows: array [Entry] of array [Beat] of Line;    -- line whose beat each row holds
  stage: record           -- input stage, a beat taken in the previous cycle
    valid: boolean;
    entry: Entry;
    beat: Beat;
    line: Line;
  end;
  skid: record
    valid: boolean;
    entry: Entry;
    beat: Beat;
    line: Line;
  end;
  beatReport: record      -- evict_beat to the WBB copy
    valid: boolean;
    entry: Entry;
    beat: Beat;
  end;
  queue: array [Slot] of ReadLine;
  current: record         -- line being fetched
    valid: boolean;
    source: Source;
    entry: Entry;
    line: Line;
    beat: Beat;
  end;
  rowsReport: record      -- wbb_rows_read to the WBB copy
    valid: boolean;
    source: Source;
    entry: Entry;
  end;

-- QUERIES

function queueCount(): 0..READ_DEPTH;
var
  count: 0..READ_DEPTH;
begin
  count := 0;
  for k: Slot do
    if queue[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function noticeCount(): 0..WBB_COUNT;
var
  count: 0..WBB_COUNT;
begin
  count := 0;
  for k: Entry do
    if notices[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function noticePending(e: Entry): boolean;
begin
  return exists k: Entry do notices[k].valid & notices[k].entry = e end;
end;

-- rows still to be read and reported, as seen from the read path
function readingEntry(e: Entry): boolean;
begin
  return (exists k: Slot do queue[k].valid & queue[k].source = ENTRY & queue[k].entry = e end)
         | (current.valid & current.source = ENTRY & current.entry = e)
         | (rowsReport.valid & rowsReport.source = ENTRY & rowsReport.entry = e);
end;

function readingOther(): boolean;
begin
  return (exists k: Slot do queue[k].valid & queue[k].source = OTHER end)
         | (current.valid & current.source = OTHER)
         | (rowsReport.valid & rowsReport.source = OTHER);
end;

function row3(e: Entry): boolean;
begin
  return copy[e].valid & !copy[e].taken & !copy[e].pulled & copy[e].beat0 & copy[e].beat1;
end;

-- the two beats of a line go back to back on cdat_
function beatLegal(e: Entry): boolean;
begin
  return cache[e].valid & cache[e].beats < 2
         & (cache[e].beats = 1 | !exists k: Entry do k != e & cache[k].valid & cache[k].beats = 1 end);
end;

function lineFree(line: Line): boolean;
begin
  return !exists k: Entry do cache[k].valid & cache[k].line = line end;
end;

-- CHOICES OF ONE CYCLE

function postOp(post: Post): Request;
begin
  if post = 0 then
    return NO_REQUEST;
  elsif post < FIRST_FREE then
    return ALLOCATE;
  end;
  return FREE;
end;

function postEntry(post: Post): Entry;
begin
  if post = 0 then
    return 0;
  elsif post < FIRST_FREE then
    return (post - 1) / LINE_COUNT;
  end;
  return post - FIRST_FREE;
end;

function postLine(post: Post): Line;
begin
  if post = 0 | post >= FIRST_FREE then
    return 0;
  end;
  return (post - 1) % LINE_COUNT;
end;

-- The free of a dirty entry may go with the handshake of its second beat.
function postLegal(post: Post; beatPick: Pick): boolean;
var
  e: Entry;
begin
  e := postEntry(post);
  switch postOp(post)
  case NO_REQUEST:
    return true;
  case ALLOCATE:
    return request.op = NO_REQUEST & !cache[e].valid & lineFree(postLine(post));
  case FREE:
    return request.op = NO_REQUEST & cache[e].valid & cache[e].pulled
           & (cache[e].beats = 2 | (cache[e].beats = 1 & beatPick = e));
  end;
  return false;
end;

-- A snoop decides on row 3 only on an entry left alone in this cycle, as
-- any other event on the entry makes it replay.
function snoopLegal(snoop: Snoop; post: Post): boolean;
begin
  if snoop = NO_SNOOP then
    return true;
  end;
  if queueCount() = READ_DEPTH then
    return false;
  end;
  if snoop = OTHER_LINE then
    return true;
  end;
  return row3(snoop)
         & !(portEvent.valid & portEvent.entry = snoop)
         & !(beatReport.valid & beatReport.entry = snoop)
         & !(pulledEvent.valid & pulledEvent.entry = snoop)
         & !(wbbReady & request.op != NO_REQUEST & request.entry = snoop)
         & !(wbbReady & post != 0 & postEntry(post) = snoop);
end;

-- INITIAL STATE

startstate
  for e: Entry do
    undefine cache[e];
    cache[e].valid := false;
    undefine copy[e];
    copy[e].valid := false;
    undefine notices[e];
    notices[e].valid := false;
  end;
  undefine request;
  request.op := NO_REQUEST;
  undefine portEvent;
  portEvent.valid := false;
  undefine pulledEvent;
  pulledEvent.valid := false;
  wbbReady := true;

  undefine rows;
  undefine stage;
  stage.valid := false;
  undefine skid;
  skid.valid := false;
  undefine beatReport;
  beatReport.valid := false;
  for k: Slot do
    undefine queue[k];
    queue[k].valid := false;
  end;
  undefine current;
  current.valid := false;
  undefine rowsReport;
  rowsReport.valid := false;
end;

-- ONE CORE CYCLE

-- cdat_ready is a register equal to an empty skid register, and an offer
-- that is refused changes nothing, so only beats that are taken are offered.
-- D2H Data back-pressure is left free, so a line read may happen in any
-- cycle or wait.
ruleset post: Post; beatPick: Pick; goPick: Pick; snoop: Snoop; pullReady: boolean; read: boolean do
  rule "cycle"
    postLegal(post, beatPick)
    & (beatPick != NO_ENTRY -> beatLegal(beatPick) & !skid.valid)
    & (goPick != NO_ENTRY -> cache[goPick].valid & !cache[goPick].pulled & snoop != goPick
                             & !readingEntry(goPick) & !noticePending(goPick))
    & snoopLegal(snoop, post)
    & (pullReady -> notices[0].valid)
    & (read -> current.valid)
  ==>
  var
    wbbTake: boolean;
    cdatTake: boolean;
    noticeDone: boolean;
    beatEntry: Entry;
    beat: Beat;
    beatLine: Line;
    evictHold: boolean;
    finish: boolean;
    take: boolean;
    skidWrite: boolean;
    stageWrite: boolean;
    stageMove: boolean;
    pinned: array [Entry] of boolean;
    anyPinned: boolean;
    requestClear: boolean;
    last: 0..WBB_COUNT;
    tail: 0..READ_DEPTH;
  begin

    -- HANDSHAKES
    if post != 0 then
      request.op := postOp(post);
      request.entry := postEntry(post);
      if request.op = ALLOCATE then
        request.line := postLine(post);
      end;
    end;
    wbbTake := request.op != NO_REQUEST & wbbReady;
    cdatTake := beatPick != NO_ENTRY;
    if cdatTake then
      beatEntry := beatPick;
      beat := cache[beatEntry].beats;
      beatLine := cache[beatEntry].line;
      cache[beatEntry].beats := beat + 1;
    end;
    noticeDone := notices[0].valid & pullReady;

    -- EVICTION HOLD
    switch HOLD_RULE
    case HOLD_NEW:
      evictHold := cdatTake | stage.valid | skid.valid;
    case HOLD_LATE:
      evictHold := stage.valid | skid.valid;
    case HOLD_SKID:
      evictHold := skid.valid;
    else
      evictHold := false;
    end;

    -- WRITE-BACK MACRO PORT
    -- Reads win the macro and the skid beat writes ahead of the stage. A
    -- stage beat that loses moves on only into a skid register that was empty
    -- at the start of the cycle, so it may stay in the stage.
    finish := read & current.beat = 1;
    take := (!current.valid | finish) & queue[0].valid;
    skidWrite := skid.valid & !read;
    stageWrite := stage.valid & !read & !skid.valid;
    stageMove := stage.valid & read & !skid.valid;

    -- WBB COPY
    -- The allocate clears the beat bits before a report of the same cycle
    -- sets one.
    for e: Entry do
      if portEvent.valid & portEvent.entry = e & portEvent.op = ALLOCATE then
        copy[e].valid := true;
        copy[e].line := portEvent.line;
        copy[e].beat0 := beatReport.valid & beatReport.entry = e & beatReport.beat = 0;
        copy[e].beat1 := beatReport.valid & beatReport.entry = e & beatReport.beat = 1;
        copy[e].taken := false;
        copy[e].pulled := false;
      elsif portEvent.valid & portEvent.entry = e & portEvent.op = FREE then
        assert !noticePending(e) & !readingEntry(e)
               "free of a pinned entry accepted";
        undefine copy[e];
        copy[e].valid := false;
      elsif copy[e].valid then
        if beatReport.valid & beatReport.entry = e then
          if beatReport.beat = 0 then
            copy[e].beat0 := true;
          else
            copy[e].beat1 := true;
          end;
        end;
        if pulledEvent.valid & pulledEvent.entry = e then
          copy[e].pulled := true;
        end;
        if snoop = e then
          copy[e].taken := true;
        end;
      end;
    end;

    -- PULL OUTPUT
    if noticeDone then
      for k: Entry do
        if k < WBB_COUNT-1 then
          notices[k] := notices[k+1];
        end;
      end;
      undefine notices[WBB_COUNT-1];
      notices[WBB_COUNT-1].valid := false;
    end;
    if snoop < OTHER_LINE then
      last := noticeCount();
      notices[last].valid := true;
      notices[last].entry := snoop;
    end;

    -- PORT REGISTERS
    if wbbTake then
      portEvent.valid := true;
      portEvent.op := request.op;
      portEvent.entry := request.entry;
      if request.op = ALLOCATE then
        portEvent.line := request.line;
        cache[request.entry].valid := true;
        cache[request.entry].line := request.line;
        cache[request.entry].beats := 0;
        cache[request.entry].pulled := false;
      else
        undefine portEvent.line;
        undefine cache[request.entry];
        cache[request.entry].valid := false;
      end;
      undefine request;
      request.op := NO_REQUEST;
    else
      undefine portEvent;
      portEvent.valid := false;
    end;
    if goPick != NO_ENTRY then
      pulledEvent.valid := true;
      pulledEvent.entry := goPick;
      cache[goPick].pulled := true;
    else
      undefine pulledEvent;
      pulledEvent.valid := false;
    end;

    -- EVICTION BEATS
    if skidWrite then
      rows[skid.entry][skid.beat] := skid.line;
      beatReport.valid := true;
      beatReport.entry := skid.entry;
      beatReport.beat := skid.beat;
      undefine skid;
      skid.valid := false;
    elsif stageWrite then
      rows[stage.entry][stage.beat] := stage.line;
      beatReport.valid := true;
      beatReport.entry := stage.entry;
      beatReport.beat := stage.beat;
    else
      undefine beatReport;
      beatReport.valid := false;
    end;
    if stageMove then
      skid := stage;
    end;
    if cdatTake then
      stage.valid := true;
      stage.entry := beatEntry;
      stage.beat := beat;
      stage.line := beatLine;
    elsif stageWrite | stageMove then
      undefine stage;
      stage.valid := false;
    end;

    -- LINE FETCH
    if finish then
      rowsReport.valid := true;
      rowsReport.source := current.source;
      if current.source = ENTRY then
        rowsReport.entry := current.entry;
      else
        undefine rowsReport.entry;
      end;
    else
      undefine rowsReport;
      rowsReport.valid := false;
    end;
    if take then
      current.valid := true;
      current.source := queue[0].source;
      if queue[0].source = ENTRY then
        current.entry := queue[0].entry;
        current.line := queue[0].line;
      else
        undefine current.entry;
        undefine current.line;
      end;
      current.beat := 0;
      for k: Slot do
        if k < READ_DEPTH-1 then
          queue[k] := queue[k+1];
        end;
      end;
      undefine queue[READ_DEPTH-1];
      queue[READ_DEPTH-1].valid := false;
    elsif finish then
      undefine current;
      current.valid := false;
    elsif read then
      current.beat := 1;
    end;

    -- ROW 3 DECISIONS
    if snoop != NO_SNOOP then
      tail := queueCount();
      queue[tail].valid := true;
      if snoop < OTHER_LINE then
        queue[tail].source := ENTRY;
        queue[tail].entry := snoop;
        queue[tail].line := copy[snoop].line;
      else
        queue[tail].source := OTHER;
      end;
    end;

    -- WBB READY
    -- An entry is pinned on a snoop's rows and notice.
    for e: Entry do
      pinned[e] := readingEntry(e) | noticePending(e);
    end;
    anyPinned := readingOther() | exists e: Entry do pinned[e] end;
    requestClear := request.op != NO_REQUEST & !noticeDone;
    if requestClear then
      requestClear := !pinned[request.entry];
    end;
    wbbReady := !evictHold & (!anyPinned | requestClear);
  end;
end;

-- PROPERTIES

invariant "row 3 reads no stale row"
  (forall k: Slot do
     queue[k].valid & queue[k].source = ENTRY
     -> rows[queue[k].entry][0] = queue[k].line & rows[queue[k].entry][1] = queue[k].line
   end)
  & (current.valid & current.source = ENTRY
     -> rows[current.entry][1] = current.line
        & (current.beat = 0 -> rows[current.entry][0] = current.line));
