"""Orographic-HSR reference model"""

ROWS = 16
LANES = 8
SLICES = 4
COLUMNS = 512
PAIRS = 512
SCENE_COLUMNS = 1024
PIXEL_STEPS = 1024
TAIL_STEPS = 4
PROCESS_DELAY = 4
MAX_SHIFT = 16
SAD_FIRST = 16
SAD_LAST = 495
PAD_LIMIT = 64
FULL_SHARE = 32
WEIGHT_LIMIT = 1023
VALUE_LIMIT = 65535
COUNTER_LIMIT = 65535
OFFSET_MODULUS = 1 << 14


def rotate_right(value, amount, width=9):
    amount %= width
    mask = (1 << width) - 1
    return ((value >> amount) | (value << (width - amount))) & mask


def column_profile(pixels):
    return [sum(column) for column in zip(*pixels)]


def sad_table(profile, last):
    table = {}
    for shift in range(-MAX_SHIFT, MAX_SHIFT + 1):
        table[shift] = sum(abs(profile[c] - last[c + shift])
                           for c in range(SAD_FIRST, SAD_LAST + 1))
    return table


def choose_shift(sads, previous):
    return min(sads, key=lambda shift: (sads[shift], abs(shift - previous), shift))


def subpixel_fraction(a, m, b):
    den = a + b - 2 * m
    if den == 0:
        return 0
    magnitude = (16 * abs(a - b) + den) // (2 * den)
    if a > b:
        return magnitude
    if a < b:
        return -magnitude
    return 0


def estimate_shift(profile, last, previous):
    """Return (s*, d16) for a profile against the last profile."""
    sads = sad_table(profile, last)
    best = choose_shift(sads, previous)
    if abs(best) == MAX_SHIFT:
        return best, 0
    return best, subpixel_fraction(sads[best - 1], sads[best], sads[best + 1])


def split_shares(weight, fraction, band_change):
    """Return (left, right) shares of a pixel, in 1/32."""
    share = min(weight, FULL_SHARE)
    right = (share * fraction + 8) // 16
    return share - right, 0 if band_change else right


def mean_value(weighted, total):
    return min(16 * weighted // total, VALUE_LIMIT)


def signed_column_delta(value):
    value %= SCENE_COLUMNS
    return value - SCENE_COLUMNS if value >= SCENE_COLUMNS // 2 else value


class UnwrittenMemoryRead(RuntimeError):
    pass


class _Pass:
    def __init__(self, mode, offset):
        self.mode = mode
        self.integer = (offset >> 4) % SCENE_COLUMNS
        self.fraction = offset & 15
        self.touched = [bytearray(COLUMNS), bytearray(COLUMNS)]
        self.pending = []
        self.next_step = 0


class HsrModel:
    def __init__(self, table):
        if len(table) != COLUMNS:
            raise ValueError("the column table needs 512 entries")
        for weight, band in table:
            if not (0 <= weight <= 1023 and 0 <= band <= 63):
                raise ValueError("table entry out of range: %r" % ((weight, band),))
        self.weights = [weight for weight, _ in table]
        self.bands = [band for _, band in table]
        self.enabled = True
        self.packets = []
        self.counters = {"frame_done": 0, "flush_done": 0, "bad_frames": 0,
                         "scan_end": 0, "saturate": 0, "merge_error": 0}
        self.estimates = []
        self._restart()

    # scan state after enable
    def _restart(self):
        self.delay = [[None] * PAIRS for _ in range(SLICES)]
        self.buffers = [[[None, None], [None, None]] for _ in range(SLICES)]
        self.banks = [[[None] * COLUMNS for _ in range(2)] for _ in range(LANES)]
        self.stored = None
        self.frames_stored = 0
        self.last_profile = None
        self.offset = 0
        self.shift_register = 0
        self.s_prev = 0
        self.banks_valid = False
        self.i_last = 0

    def _count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_LIMIT)

    def state(self):
        return {"frame_stored": self.stored is not None,
                "banks_valid": self.banks_valid,
                "I_last": self.i_last,
                "r": self.rotation(),
                "s_prev": self.s_prev}

    def rotation(self):
        return (self.frames_stored + 1) % 9

    # control
    def disable(self):
        self.enabled = False
        self._restart()

    def enable(self):
        self.enabled = True

    def flush(self):
        if self.enabled:
            self._flush_sequence(self._begin_pass())

    # frame arrival
    def frame(self, pixels, line_lengths=(512, 512), extra_lines=0, lanes_agree=True):
        if not self.enabled:
            return
        if len(pixels) != ROWS or any(len(row) != COLUMNS for row in pixels):
            raise ValueError("a frame is 16 rows of 512 pixels")
        first_length, second_length = line_lengths

        # classify the frame
        if first_length < COLUMNS:
            arrived = first_length
        elif second_length == 0:
            arrived = COLUMNS
        elif second_length < COLUMNS - PAD_LIMIT:
            arrived = COLUMNS + second_length
        else:
            arrived = PIXEL_STEPS
        complete = arrived == PIXEL_STEPS
        bad = (not lanes_agree or extra_lines > 0 or first_length > COLUMNS
               or second_length != COLUMNS)

        # pad the short second line with zeros
        lengths = (min(first_length, COLUMNS), min(second_length, COLUMNS))
        rows = []
        for row in range(ROWS):
            length = lengths[row % 2]
            rows.append([pixels[row][c] if c < length else 0 for c in range(COLUMNS)])

        run = self._begin_pass()
        self._run_steps(run, 0, arrived, rows)

        # abandon the frame and end the scan
        if not complete:
            self._count("scan_end")
            self._flush_sequence(run)
            return

        self._run_steps(run, PIXEL_STEPS, PIXEL_STEPS + TAIL_STEPS, None)
        self._complete_pass(run)

        if bad:
            self._count("bad_frames")
        self._store(rows, bad)

    def _store(self, rows, bad):
        if bad:
            mode = "skip"
            self.estimates.append({"good": False, "first": False,
                                   "offset": self.offset, "shift": self.shift_register})
        else:
            profile = column_profile(rows)
            first = self.last_profile is None
            if first:
                increment = 0
                self.offset = 0
                mode = "init"
            else:
                best, fraction = estimate_shift(profile, self.last_profile, self.s_prev)
                increment = 16 * best + fraction
                self.offset = (self.offset + increment) % OFFSET_MODULUS
                self.s_prev = best
                mode = "normal"
            self.last_profile = profile
            self.shift_register = increment
            self.estimates.append({"good": True, "first": first,
                                   "offset": self.offset, "shift": increment})
        self.stored = (mode, self.offset)
        self.frames_stored += 1

    # flush sequence
    def _flush_sequence(self, run):
        if run is not None:
            self._run_steps(run, run.next_step, PIXEL_STEPS + TAIL_STEPS, None)
            self._complete_pass(run)
        if self.banks_valid:
            self._drain()
        self._restart()
        self._count("flush_done")

    def _begin_pass(self):
        if self.stored is None:
            return None
        mode, offset = self.stored
        return _Pass(mode, offset)

    def _complete_pass(self, run):
        if run is None:
            return
        self._count("frame_done")
        if run.mode != "skip":
            self.i_last = run.integer
        if run.mode == "init":
            self.banks_valid = True

    # step schedule
    def _run_steps(self, run, start, stop, rows):
        rotation = self.rotation()
        for step in range(start, stop):
            if step < PIXEL_STEPS:
                slot = step >> 1
                address = rotate_right(slot, rotation)
                if step & 1 == 0:
                    if run is not None:
                        for slice_index in range(SLICES):
                            self.buffers[slice_index][(slot >> 1) & 1][slot & 1] = \
                                self.delay[slice_index][address]
                elif rows is not None:
                    self._write_pair(slot, address, rows)
            if run is not None:
                if step >= PROCESS_DELAY:
                    self._process(run, step - PROCESS_DELAY)
                run.next_step = step + 1

    def _write_pair(self, pair, address, rows):
        line = pair // (PAIRS // 2)
        column = 2 * (pair % (PAIRS // 2))
        for slice_index in range(SLICES):
            word = 0
            for lane_position in range(2):
                row = 2 * (2 * slice_index + lane_position) + line
                shift = 24 * lane_position
                word |= rows[row][column] << shift
                word |= rows[row][column + 1] << (shift + 12)
            self.delay[slice_index][address] = word

    # processing step
    def _process(self, run, index):
        if run.mode == "skip":
            return
        pair, phase = divmod(index, 4)
        column = 2 * pair + (phase >> 1)
        line = phase & 1

        # read this row of each lane from the slot buffers
        pixels = []
        for slice_index in range(SLICES):
            word = self.buffers[slice_index][pair & 1][line]
            if word is None:
                raise UnwrittenMemoryRead("delay memory read before write")
            for lane_position in range(2):
                pixels.append((word >> (24 * lane_position + 12 * (column & 1))) & 0xFFF)

        # shares and scene columns
        right_enabled = column < COLUMNS - 1
        band_change = not right_enabled or self.bands[column + 1] != self.bands[column]
        left_share, right_share = split_shares(self.weights[column], run.fraction, band_change)
        left_x = (column + run.integer) % SCENE_COLUMNS
        right_x = (left_x + 1) % SCENE_COLUMNS

        updates = [("left", left_x, left_share, column)]
        if right_enabled:
            updates.append(("right", right_x, right_share, column + 1))

        finished = []
        saturated = False
        for position, x, share_value, local_column in updates:
            touched = run.touched[line]
            first = not touched[x % COLUMNS]
            touched[x % COLUMNS] = 1
            if first != (position == "right" or column == 0):
                raise AssertionError("touch order broken at column %d" % column)
            finish, tag = False, None
            if first and run.mode == "normal":
                finish, tag = self._finish_rule(run, local_column)
            values = []
            for lane in range(LANES):
                result = self._update(run.mode, lane, line, x, pixels[lane] * share_value,
                                      share_value, first, finish)
                if result is True:
                    saturated = True
                elif result is not None:
                    values.append(result)
            if finish:
                finished.append((tag, values))
        if saturated:
            self._count("saturate")

        # pair the rows of each finished column
        if line == 0:
            run.pending = finished
            return
        if len(finished) != len(run.pending):
            raise AssertionError("rows of column %d finish differently" % column)
        for (tag, second), (first_tag, first_rows) in zip(finished, run.pending):
            if tag != first_tag:
                raise AssertionError("row tags differ at column %d" % column)
            self._emit(tag, first_rows, second)
        run.pending = []

    def _finish_rule(self, run, local_column):
        delta = signed_column_delta(run.integer - self.i_last)
        old_column = (local_column + delta) % COLUMNS
        old_x = (old_column + self.i_last) % SCENE_COLUMNS
        x = (local_column + run.integer) % SCENE_COLUMNS
        finish = old_x != x or self.bands[old_column] != self.bands[local_column]
        return finish, (self.bands[old_column], old_x)

    def _update(self, mode, lane, line, x, product, share, first, finish):
        bank = self.banks[lane][x & 1]
        address = (line << 8) | ((x >> 1) & 0xFF)
        if first and mode == "init":
            bank[address] = (product, share)
            return None
        word = bank[address]
        if word is None:
            raise UnwrittenMemoryRead("bank word read before write")
        if finish:
            bank[address] = (product, share)
            return word
        weighted, total = word
        if total + share > WEIGHT_LIMIT:
            return True
        bank[address] = (weighted + product, total + share)
        return None

    # drain and packets
    def _drain(self):
        for column in range(COLUMNS):
            x = (self.i_last + column) % SCENE_COLUMNS
            tag = (self.bands[column], x)
            rows = []
            for line in range(2):
                values = []
                for lane in range(LANES):
                    word = self.banks[lane][x & 1][(line << 8) | ((x >> 1) & 0xFF)]
                    if word is None:
                        raise UnwrittenMemoryRead("bank word drained before write")
                    values.append(word)
                rows.append(values)
            self._emit(tag, rows[0], rows[1])

    def _emit(self, tag, first_rows, second_rows):
        values = [0] * ROWS
        kept = 0
        for lane in range(LANES):
            for line, words in enumerate((first_rows, second_rows)):
                weighted, total = words[lane]
                if total:
                    values[2 * lane + line] = mean_value(weighted, total)
                    kept += 1
        if kept == 0:
            return
        if kept != ROWS:
            self._count("merge_error")
            return
        band, x = tag
        self.packets.append((band, x, values))
