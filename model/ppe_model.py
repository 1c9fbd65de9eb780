"""Transaction-level reference model of the Taiyin-PPE engine.

It works on transferred beats and executed register accesses, not on
cycles, so stalls, result interleaving and the order of survivor requests
lie outside it. The caller reports stalled cycles for STALL_COUNT.
"""

ROWS = 64
COLS = 32
BEATS = 32
POOL = 32
MAX_OPEN = 8
MASK32 = 0xFFFFFFFF

# ingest kinds
KIND_HOST = 0
KIND_SURVIVOR = 1
KIND_ROW_PARITY = 2
KIND_COL_PARITY = 3

# result kinds
RESULT_ROW_PARITY = 0
RESULT_COL_PARITY = 1
RESULT_REBUILT = 2

# survivor request what field
WHAT_DATA = 0
WHAT_ROW_PARITY = 1
WHAT_COL_PARITY = 2

# modes
IDLE = 0
WRITE = 1
SETUP = 2
REBUILD = 3
FLUSH = 4
INIT = 5

# commands
OPEN_WRITE = 1
OPEN_REBUILD = 2
RUN = 3
ABORT = 4

# register addresses
CTRL = 0x00
STATUS = 0x01
FAULT = 0x02
FAULT_COUNT = 0x03
POOL_FREE = 0x04
ERASURES = 0x05
MARK_CHUNK = 0x06
MARK_ROW_PARITY = 0x07
MARK_COL_PARITY = 0x08
STALL_COUNT = 0x09

# fault bits
OUT_OF_SEQUENCE = 1 << 0
WRONG_KIND = 1 << 1
DUPLICATE = 1 << 2
ROW_COMPLETE = 1 << 3
POOL_EMPTY = 1 << 4
BAD_COMMAND = 1 << 5
TOO_MANY_OPEN = 1 << 6
UNREADABLE = 1 << 7
NOT_REQUESTED = 1 << 8
BAD_MARK = 1 << 9

FAULT_NAMES = {
    OUT_OF_SEQUENCE: "OUT_OF_SEQUENCE",
    WRONG_KIND: "WRONG_KIND",
    DUPLICATE: "DUPLICATE",
    ROW_COMPLETE: "ROW_COMPLETE",
    POOL_EMPTY: "POOL_EMPTY",
    BAD_COMMAND: "BAD_COMMAND",
    TOO_MANY_OPEN: "TOO_MANY_OPEN",
    UNREADABLE: "UNREADABLE",
    NOT_REQUESTED: "NOT_REQUESTED",
    BAD_MARK: "BAD_MARK",
}

# chunk states
ABSENT = 0
COMPLETE = 1
ERASED = 2
REBUILT = 3


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def chunk_beat(seed, row, col, beat):
    """Beat data of data chunk (row, col) in the group written with seed.

    The testbench computes the same function, so a survivor it sends matches
    the data the model holds.
    """
    key = ((seed & 0xFF) << 16) | ((row & 0x3F) << 10) | ((col & 0x1F) << 5) | (beat & 0x1F)
    data = 0
    for word in range(8):
        data |= mix32(key * 0x9E3779B1 + word * 0x7F4A7C15 + 0x2545F491) << (32 * word)
    return data


def row_parity_beat(seed, row, beat):
    data = 0
    for col in range(COLS):
        data ^= chunk_beat(seed, row, col, beat)
    return data


def col_parity_beat(seed, col, beat):
    data = 0
    for row in range(ROWS):
        data ^= chunk_beat(seed, row, col, beat)
    return data


def request_word(row, col, what, rebuilt, column_pass, target_row, target_col, pass_number):
    """Survivor request bits [31:0]; the sequence number is left out."""
    return ((row & 0x3F)
            | (col & 0x1F) << 6
            | (what & 0x3) << 11
            | (1 if rebuilt else 0) << 13
            | (1 if column_pass else 0) << 14
            | (target_row & 0x3F) << 15
            | (target_col & 0x1F) << 21
            | (pass_number & 0x3F) << 26)


def result_key(kind, row, col, beat):
    return (kind & 0x3) << 16 | (row & 0x3F) << 10 | (col & 0x1F) << 5 | (beat & 0x1F)


class Result:
    def __init__(self, kind, row, col, lines, pass_number=None):
        self.kind = kind
        self.row = row
        self.col = col
        self.lines = list(lines)
        self.pass_number = pass_number

    def tag(self):
        return (self.kind, self.row, self.col)


class Request:
    def __init__(self, chunk, what, rebuilt, column_pass, target, pass_number):
        self.chunk = chunk
        self.what = what
        self.rebuilt = rebuilt
        self.column_pass = column_pass
        self.target = target
        self.pass_number = pass_number

    def word(self):
        kind, first, second = self.chunk
        if kind == KIND_SURVIVOR:
            row, col = first, second
        elif kind == KIND_ROW_PARITY:
            row, col = first, 0
        else:
            row, col = 0, second
        return request_word(row, col, self.what, self.rebuilt, self.column_pass,
                            self.target.row, self.target.col, self.pass_number)


class Target:
    def __init__(self, row, col, column_pass):
        self.row = row
        self.col = col
        self.column_pass = column_pass
        self.lines = [0] * BEATS
        self.waiting = set()
        self.abandoned = False
        self.cause = None


class OpenChunk:
    def __init__(self, chunk, discard, error):
        self.chunk = chunk
        self.next_beat = 1
        self.discard = discard
        self.error = error


class Engine:
    """The engine as firmware, the back end and the buffer manager see it.

    Results and requests are appended to lists that the caller reads and may
    clear. Every ingest() returns the fault bit that dropped the beat, or 0.
    """

    def __init__(self):
        self.results = []
        self.requests = []
        self.reset()

    # core reset

    def reset(self):
        self.mode = IDLE
        self.fault = 0
        self.fault_count = 0
        self.stall_count = 0
        self.recovered = False
        self.passes = 0
        self.state = [[ABSENT] * COLS for _ in range(ROWS)]
        self.row_count = [0] * ROWS
        self.col_count = [0] * COLS
        self.row_parity_bad = [False] * ROWS
        self.col_parity_bad = [False] * COLS
        self.open = {}
        self.row_lines = {}
        self.col_lines = [[0] * BEATS for _ in range(COLS)]
        self.targets = []
        self.outstanding = {}
        self.pass_number = 0
        self.pass_changed = False
        self.previous_changed = True
        self.aborting = False
        self.erasure_count = 0
        self.results_held = False
        self.held_drains = 0
        self.pass_waiting = False

    # register port

    def reg_write(self, addr, value):
        value &= MASK32
        if addr == CTRL:
            self._command(value & 0x7)
        elif addr == FAULT:
            self.fault &= ~value & 0x3FF
        elif addr == MARK_CHUNK:
            self._mark(value >> 11, lambda: self._mark_chunk(value & 0x3F, (value >> 6) & 0x1F))
        elif addr == MARK_ROW_PARITY:
            self._mark(value >> 6, lambda: self._set_row_parity_bad(value & 0x3F))
        elif addr == MARK_COL_PARITY:
            self._mark(value >> 5, lambda: self._set_col_parity_bad(value & 0x1F))
        elif addr in (STATUS, FAULT_COUNT, POOL_FREE, ERASURES, STALL_COUNT):
            pass
        else:
            self._flag(BAD_MARK)

    def reg_read(self, addr):
        if addr == STATUS:
            ready = 1 if self.mode in (IDLE, SETUP) else 0
            mode = FLUSH if self.pass_waiting else self.mode
            return mode | ready << 3 | (1 if self.recovered else 0) << 4
        if addr == FAULT:
            return self.fault
        if addr == FAULT_COUNT:
            return self.fault_count
        if addr == POOL_FREE:
            return POOL - self._pool_held()
        if addr == ERASURES:
            return self.erasures() | min(self.passes, 255) << 16
        if addr == STALL_COUNT:
            return self.stall_count
        return 0

    def erasures(self):
        return self.erasure_count

    def _pool_held(self):
        held = len(self.row_lines)
        for target in self.targets:
            if not target.column_pass and not target.abandoned and target.waiting:
                held += 1
        return min(held, POOL)

    def _flag(self, bit):
        self.fault |= bit
        self.fault_count = min(self.fault_count + 1, 0xFFFF)

    def _mark(self, above, action):
        if self.mode != SETUP or above:
            self._flag(BAD_MARK)
            return
        action()

    def _mark_chunk(self, row, col):
        if self.state[row][col] == ERASED:
            return
        self.state[row][col] = ERASED
        self.row_count[row] += 1
        self.col_count[col] += 1
        self.erasure_count += 1

    def _set_row_parity_bad(self, row):
        self.row_parity_bad[row] = True

    def _set_col_parity_bad(self, col):
        self.col_parity_bad[col] = True

    def _command(self, command):
        if command == OPEN_WRITE and self.mode == IDLE:
            self._clear_group()
            self.fault_count = 0
            self.stall_count = 0
            self.row_count = [COLS] * ROWS
            self.col_count = [ROWS] * COLS
            self.mode = WRITE
        elif command == OPEN_REBUILD and self.mode == IDLE:
            self._clear_group()
            self.fault_count = 0
            self.stall_count = 0
            self.row_count = [0] * ROWS
            self.col_count = [0] * COLS
            self.row_parity_bad = [False] * ROWS
            self.col_parity_bad = [False] * COLS
            self.recovered = False
            self.passes = 0
            self.erasure_count = 0
            self.mode = SETUP
        elif command == RUN and self.mode == SETUP:
            self.mode = REBUILD
            self.pass_number = 0
            self.passes = 0
            self.previous_changed = True
            self._start_pass()
        elif command == ABORT and self.mode in (WRITE, SETUP, REBUILD, FLUSH):
            self._abort()
        else:
            self._flag(BAD_COMMAND)

    def _clear_group(self):
        self.state = [[ABSENT] * COLS for _ in range(ROWS)]
        self.open = {}
        self.row_lines = {}
        self.col_lines = [[0] * BEATS for _ in range(COLS)]
        self.targets = []

    def _abort(self):
        # survivors already requested are still awaited, then discarded
        self.pass_waiting = False
        for target in self.targets:
            target.abandoned = True
        survivors = {}
        for chunk, entry in self.open.items():
            if chunk[0] != KIND_HOST:
                entry.discard = True
                survivors[chunk] = entry
        self._clear_group()
        self.open = survivors
        self.recovered = False
        if self._survivors_pending():
            self.mode = FLUSH
            self.aborting = True
        else:
            self.mode = IDLE

    def _survivors_pending(self):
        return bool(self.outstanding) or any(chunk[0] != KIND_HOST for chunk in self.open)

    # ingest

    def stall(self, cycles=1):
        """Cycles in which a beat was offered and not taken."""
        self.stall_count = min(self.stall_count + cycles, MASK32)

    def ingest(self, kind, row, col, beat, error=False, data=0):
        """One transferred beat; returns the fault bit that dropped it, or 0."""
        if kind == KIND_HOST:
            chunk = (KIND_HOST, row, col)
            if self.mode != WRITE:
                return self._drop(WRONG_KIND)
        else:
            if kind == KIND_SURVIVOR:
                chunk = (KIND_SURVIVOR, row, col)
            elif kind == KIND_ROW_PARITY:
                chunk = (KIND_ROW_PARITY, row, 0)
            else:
                chunk = (KIND_COL_PARITY, 0, col)
            if self.mode not in (REBUILD, FLUSH):
                return self._drop(WRONG_KIND)

        entry = self.open.get(chunk)
        if entry is not None:
            if beat != entry.next_beat:
                return self._drop(OUT_OF_SEQUENCE)
            entry.next_beat += 1
            if error and kind != KIND_HOST and not entry.error:
                # a survivor fails at its first beat with the error bit, later ones change nothing
                entry.error = True
                self._unreadable(chunk, self._target_of(chunk))
        else:
            if beat != 0:
                return self._drop(OUT_OF_SEQUENCE)
            if kind == KIND_HOST:
                fault = self._open_host(row, col)
            else:
                fault = self._open_survivor(chunk, error)
            if fault:
                return self._drop(fault)
            entry = self.open[chunk]

        if kind == KIND_HOST:
            self._host_beat(row, col, beat, data)
        else:
            self._survivor_beat(entry, beat, data)

        if beat == BEATS - 1:
            del self.open[chunk]
            if kind == KIND_HOST:
                self._host_complete(row, col)
            else:
                self._survivor_complete(entry)
        return 0

    def _drop(self, bit):
        self._flag(bit)
        return bit

    def _open_host(self, row, col):
        if self.row_count[row] == 0:
            return ROW_COMPLETE
        if self.state[row][col] == COMPLETE:
            return DUPLICATE
        if len(self.open) >= MAX_OPEN:
            return TOO_MANY_OPEN
        if row not in self.row_lines:
            # a drain pending in the engine ends in a release, so the opening
            # beat waits; only 32 rows open and incomplete means a drop
            if self._pool_held() >= POOL:
                return POOL_EMPTY
            self.row_lines[row] = [0] * BEATS
        self.open[(KIND_HOST, row, col)] = OpenChunk((KIND_HOST, row, col), False, False)
        return 0

    def _host_beat(self, row, col, beat, data):
        self.row_lines[row][beat] ^= data
        self.col_lines[col][beat] ^= data

    def _host_complete(self, row, col):
        self.state[row][col] = COMPLETE
        self.row_count[row] -= 1
        self.col_count[col] -= 1
        if self.row_count[row] == 0:
            lines = self.row_lines.pop(row)
            self.results.append(Result(RESULT_ROW_PARITY, row, 0, lines))
        if self.col_count[col] == 0:
            lines = self.col_lines[col]
            self.col_lines[col] = [0] * BEATS
            self.results.append(Result(RESULT_COL_PARITY, 0, col, lines))
        if all(count == 0 for count in self.row_count):
            self.mode = IDLE

    # rebuild

    def _open_survivor(self, chunk, error):
        target = self.outstanding.pop(chunk, None)
        if target is None:
            return NOT_REQUESTED
        if len(self.open) >= MAX_OPEN:
            # counted as arrived and treated as unreadable, since it will not come again
            self._unreadable(chunk, target, flag=False)
            self._chunk_arrived(chunk)
            return TOO_MANY_OPEN
        self.open[chunk] = OpenChunk(chunk, target.abandoned, error)
        if error:
            self._unreadable(chunk, target)
        return 0

    def _unreadable(self, chunk, target, flag=True):
        if flag:
            self.fault |= UNREADABLE
        if self.aborting:
            return
        if not target.abandoned:
            target.abandoned = True
            target.cause = chunk
        kind, first, second = chunk
        if kind == KIND_SURVIVOR:
            if self.state[first][second] != ERASED:
                self._mark_chunk(first, second)
                self.pass_changed = True
        elif kind == KIND_ROW_PARITY:
            self.row_parity_bad[first] = True
        else:
            self.col_parity_bad[second] = True
        for waiting_chunk in list(target.waiting):
            if waiting_chunk in self.open:
                self.open[waiting_chunk].discard = True

    def _target_of(self, chunk):
        # none during an ABORT, which marks nothing
        for target in self.targets:
            if chunk in target.waiting:
                return target
        return None

    def _survivor_beat(self, entry, beat, data):
        # a discarded beat is taken but never sent to the slices, so it never waits for them
        if entry.discard or entry.error:
            return
        for target in self.targets:
            if entry.chunk in target.waiting:
                target.lines[beat] ^= data
                return
        raise AssertionError("open survivor without a target")

    def _survivor_complete(self, entry):
        self._chunk_arrived(entry.chunk)

    def _chunk_arrived(self, chunk):
        for target in self.targets:
            if chunk in target.waiting:
                target.waiting.discard(chunk)
                if not target.waiting and not target.abandoned:
                    self._rebuilt(target)
                break
        if not self._survivors_pending():
            if self.held_drains and not self.aborting:
                self.pass_waiting = True
            else:
                self._end_pass()

    def _rebuilt(self, target):
        self.results.append(Result(RESULT_REBUILT, target.row, target.col, target.lines,
                                   self.pass_number))
        if self.results_held:
            self.held_drains += 1
        self.state[target.row][target.col] = REBUILT
        self.row_count[target.row] -= 1
        self.col_count[target.col] -= 1
        self.erasure_count -= 1
        self.pass_changed = True

    def _start_pass(self):
        column_pass = self.pass_number % 2 == 1
        self.pass_changed = False
        self.targets = []
        if column_pass:
            for col in range(COLS):
                if self.col_count[col] == 1 and not self.col_parity_bad[col]:
                    row = [r for r in range(ROWS) if self.state[r][col] == ERASED][0]
                    self._add_target(row, col, True)
        else:
            for row in range(ROWS):
                if self.row_count[row] == 1 and not self.row_parity_bad[row]:
                    col = [c for c in range(COLS) if self.state[row][c] == ERASED][0]
                    self._add_target(row, col, False)
        if not self.targets:
            self._end_pass()

    def _add_target(self, row, col, column_pass):
        target = Target(row, col, column_pass)
        self.targets.append(target)
        if column_pass:
            chunks = [((KIND_SURVIVOR, r, col), WHAT_DATA, r, col) for r in range(ROWS) if r != row]
            chunks.append(((KIND_COL_PARITY, 0, col), WHAT_COL_PARITY, 0, col))
        else:
            chunks = [((KIND_SURVIVOR, row, c), WHAT_DATA, row, c) for c in range(COLS) if c != col]
            chunks.append(((KIND_ROW_PARITY, row, 0), WHAT_ROW_PARITY, row, 0))
        for chunk, what, r, c in chunks:
            rebuilt = what == WHAT_DATA and self.state[r][c] == REBUILT
            self.requests.append(Request(chunk, what, rebuilt, column_pass, target,
                                         self.pass_number))
            self.outstanding[chunk] = target
            target.waiting.add(chunk)

    def _end_pass(self):
        if self.aborting:
            self.aborting = False
            self.targets = []
            self.mode = IDLE
            return
        self.targets = []
        self.passes += 1
        stop = not self.pass_changed and not self.previous_changed
        self.previous_changed = self.pass_changed
        if stop:
            self.mode = IDLE
            self.recovered = self.erasures() == 0
            return
        self.pass_number += 1
        self._start_pass()

    # result stream held at the port

    def hold_results(self):
        """Result backpressure from here on; a drain issued now cannot be released.

        A pass whose survivors have all arrived then waits for the release of its
        drains, and of any clear queued behind one of them in its bank, so it has
        not ended: STATUS shows FLUSH and ERASURES does not count it.
        """
        self.results_held = True

    def release_results(self):
        self.results_held = False
        self.held_drains = 0
        if self.pass_waiting:
            self.pass_waiting = False
            self._end_pass()


def requests_of_pass(requests, pass_number):
    return [request for request in requests if request.pass_number == pass_number]


class BackEnd:
    """Flash back end: answers every request with its chunk, interleaved."""

    def __init__(self, engine, seed, unreadable=(), rebuilt_unreadable=()):
        self.engine = engine
        self.seed = seed
        self.unreadable = set(unreadable)
        self.rebuilt_unreadable = set(rebuilt_unreadable)
        self.served = 0

    def beats(self, request):
        kind, first, second = request.chunk
        # a rebuilt chunk comes from the buffer manager, whose reads fail only where given
        if request.rebuilt:
            error = request.chunk in self.rebuilt_unreadable
        else:
            error = request.chunk in self.unreadable
        for beat in range(BEATS):
            if error:
                data = (1 << 256) - 1
            elif kind == KIND_SURVIVOR:
                data = chunk_beat(self.seed, first, second, beat)
            elif kind == KIND_ROW_PARITY:
                data = row_parity_beat(self.seed, first, beat)
            else:
                data = col_parity_beat(self.seed, second, beat)
            yield kind, first, second, beat, error, data

    def serve(self, interleave=4, limit=None):
        """Answer outstanding requests; returns the fault bits of dropped beats."""
        faults = 0
        while self.served < len(self.engine.requests):
            if limit is not None and self.served >= limit:
                break
            end = min(self.served + interleave, len(self.engine.requests))
            if limit is not None:
                end = min(end, limit)
            batch = [list(self.beats(request)) for request in self.engine.requests[self.served:end]]
            self.served = end
            for beat in range(BEATS):
                for chunk_beats in batch:
                    faults |= self.engine.ingest(*chunk_beats[beat])
        return faults


def write_chunk(engine, seed, row, col, beats=range(BEATS)):
    faults = 0
    for beat in beats:
        faults |= engine.ingest(KIND_HOST, row, col, beat, False, chunk_beat(seed, row, col, beat))
    return faults


def survivor_chunk(kind, row, col):
    if kind == KIND_ROW_PARITY:
        return (KIND_ROW_PARITY, row, 0)
    if kind == KIND_COL_PARITY:
        return (KIND_COL_PARITY, 0, col)
    return (KIND_SURVIVOR, row, col)
