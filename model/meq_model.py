# ----------------------------------------------------------------------------
# meq_model.py    Cycle-based reference model of the slice ports
# ----------------------------------------------------------------------------

import bisect

import numpy as np

# ============================================================================
# Constants
# ============================================================================

RAILS         = 4
SAMPLES       = 8
SYMBOLS       = 4
BLOCK_BEATS   = 256
PILOT_START   = 256
PILOT_SPACING = 8
PASS_BUSY     = 259
RESET_DEPTH   = 4

ADDR_ID       = 0x000
ADDR_CTRL     = 0x001
ADDR_EQ_CFG   = 0x002
ADDR_MU       = 0x003
ADDR_BLOCKS   = 0x004
ADDR_DROPS    = 0x005
ADDR_COMMITS  = 0x006
ADDR_FRAMES   = 0x007
COUNTERS      = (ADDR_BLOCKS, ADDR_DROPS, ADDR_COMMITS, ADDR_FRAMES)

# ID bits 15:8: the metal revision, 0 in the base layers
METAL_REVISION = 0

EQ_CFG_MASK   = 0x7FF1FF


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def prbs15_bits(count):
    state = 0x7FFF
    bits = np.zeros(count, dtype=np.int64)
    for i in range(count):
        out = ((state >> 14) ^ (state >> 13)) & 1
        bits[i] = out
        state = ((state << 1) | out) & 0x7FFF
    return bits


PRBS = prbs15_bits(1 << 16)


# ============================================================================
# Formulas
# ============================================================================

def lag_legal(n_taps, lag):
    total = n_taps - 1 + lag
    return total % 2 == 0 and 0 <= total // 2 <= 7


def delay_of(n_taps, lag):
    return (n_taps - 1 + lag) // 2


def lag_of(n_taps, delay):
    return 2 * delay - (n_taps - 1)


def sequence_symbols(words):
    """Training symbols s_j[n] (4 x 1024) from the 256 sequence words."""
    symbols = np.zeros((RAILS, SYMBOLS * BLOCK_BEATS), dtype=np.int64)
    for b in range(BLOCK_BEATS):
        for k in range(SYMBOLS):
            byte = (int(words[b]) >> (8 * k)) & 0xFF
            for j in range(RAILS):
                symbols[j, 4 * b + k] = signed(byte >> (2 * j), 2)
    return symbols


def correlate(block, words, n_taps, lag):
    """c[r][j][t] over a captured block (256 x 4 x 8 samples)."""
    x = block.transpose(1, 0, 2).reshape(RAILS, SAMPLES * BLOCK_BEATS)
    s = sequence_symbols(words)
    n = np.arange(SYMBOLS * BLOCK_BEATS)
    corr = np.zeros((RAILS, RAILS, n_taps), dtype=np.int64)
    for t in range(n_taps):
        index = (2 * n + t + lag) % (SAMPLES * BLOCK_BEATS)
        corr[:, :, t] = x[:, index] @ s.T
    assert np.all(np.abs(corr) < (1 << 17))
    return corr


def matched_taps(corr, n_taps, mf_shift):
    """w[j][r][t] = sat10(c[r][j][N-1-t] >>> mf_shift)."""
    taps = np.zeros((RAILS, RAILS, n_taps), dtype=np.int64)
    for t in range(n_taps):
        taps[:, :, t] = sat(corr[:, :, n_taps - 1 - t].T >> mf_shift, 10)
    return taps


def symbol_windows(window, n_taps):
    """Per slot k, the (rail, tap) samples x_r[2(4b+k) - t]."""
    out = np.zeros((SYMBOLS, RAILS, n_taps), dtype=np.int64)
    for k in range(SYMBOLS):
        for t in range(n_taps):
            out[k, :, t] = window[:, n_taps - 1 + 2 * k - t]
    return out


def equalize(acc, windows, out_shift):
    """y[c][k] of one beat from the accumulators and the slot windows."""
    taps = acc >> 8
    sums = np.einsum('crt,krt->ck', taps, windows)
    rounding = 0 if out_shift == 0 else 1 << (out_shift - 1)
    return sat((sums + rounding) >> out_shift, 8)


def pack_output(y):
    value = 0
    for c in range(RAILS):
        for k in range(SYMBOLS):
            value |= (int(y[c, k]) & 0xFF) << (32 * c + 8 * k)
    return value


def pack_samples(beat):
    value = 0
    for r in range(RAILS):
        for s in range(SAMPLES):
            value |= (int(beat[r, s]) & 0x3F) << (48 * r + 6 * s)
    return value


# ============================================================================
# Register file
# ============================================================================

class Registers:

    def __init__(self, n_taps):
        self.n_taps = n_taps
        self.reset()

    def reset(self):
        lag = (self.n_taps - 1) % 2
        self.values = {
            ADDR_CTRL:    0,
            ADDR_EQ_CFG:  6 | ((lag & 0x1F) << 4) | (8 << 12) | (64 << 16),
            ADDR_MU:      0x4444,
            ADDR_BLOCKS:  0,
            ADDR_DROPS:   0,
            ADDR_COMMITS: 0,
            ADDR_FRAMES:  0,
        }

    def reset_value(self, addr):
        saved = dict(self.values)
        self.reset()
        value = self.read(addr)
        self.values = saved
        return value

    def write(self, addr, data):
        if addr == ADDR_CTRL:
            self.values[addr] = data & 0x3
        elif addr == ADDR_EQ_CFG:
            if lag_legal(self.n_taps, signed(data >> 4, 5)):
                self.values[addr] = data & EQ_CFG_MASK
        elif addr == ADDR_MU:
            self.values[addr] = data & 0xFFFF
        elif addr in COUNTERS:
            self.values[addr] = 0

    def read(self, addr):
        if addr == ADDR_ID:
            return 0x4D510000 | (METAL_REVISION << 8) | self.n_taps
        return self.values.get(addr, 0)

    def count(self, addr):
        self.values[addr] = min(self.values[addr] + 1, 0xFFFF)

    # Configuration fields
    @property
    def train_en(self):
        return self.values[ADDR_CTRL] & 1

    @property
    def lms_en(self):
        return (self.values[ADDR_CTRL] >> 1) & 1

    @property
    def out_shift(self):
        return self.values[ADDR_EQ_CFG] & 0xF

    @property
    def lag(self):
        return signed(self.values[ADDR_EQ_CFG] >> 4, 5)

    @property
    def delay(self):
        return delay_of(self.n_taps, self.lag)

    @property
    def mf_shift(self):
        return (self.values[ADDR_EQ_CFG] >> 12) & 0xF

    @property
    def amplitude(self):
        return (self.values[ADDR_EQ_CFG] >> 16) & 0x7F

    def mu(self, lane):
        return (self.values[ADDR_MU] >> (4 * lane)) & 0xF


# ============================================================================
# Slice model
# ============================================================================

class Beat:

    def __init__(self, cycle, samples, windows):
        self.cycle = cycle
        self.samples = samples
        self.windows = windows
        self.frame_beat = None
        self.mark_frame = False
        self.strobe = None
        self.y = None
        self.taps_version = None


class SliceModel:
    """Runs the slice edge by edge.

    Edge e ends cycle e, so the inputs of cycle e are sampled at edge e and the
    outputs shown in cycle c are the output register after edge c - 1.
    """

    def __init__(self, n_taps=7, sequence=None):
        self.n = n_taps
        self.sequence = [None] * BLOCK_BEATS if sequence is None else list(sequence)

    # Run
    def run(self, rst_n, valid, frame, data, writes=()):
        cycles = len(valid)
        self.cycles = cycles
        self.rst_n = np.asarray(rst_n)
        self.valid = np.asarray(valid)
        self.frame = np.asarray(frame)
        self.data = data
        self.writes = {}
        self.port_reads = {}
        for landing, kind, addr, value, tag in writes:
            self.writes.setdefault(landing, []).append((kind, addr, value, tag))

        self.eq_valid = np.zeros(cycles + 1, dtype=np.int64)
        self.eq_frame = np.zeros(cycles + 1, dtype=np.int64)
        self.eq_data = [0] * (cycles + 1)
        self.in_reset = np.zeros(cycles, dtype=bool)

        self.regs = Registers(self.n)
        self.reg_history = []
        self.tap_history = []
        self.seq_history = [(-1, list(self.sequence))]
        self.commits = []
        self.pilots = []
        self.passes = []
        self.drops = []
        self.beats_by_cycle = {}
        self.seq_pending = []
        self.blocks = []
        self.cycle_index = None

        self.clear_core()
        self.record_regs(-1)
        self.record_taps(-1)

        for edge in range(cycles):
            self.step(edge)

        self.eq_valid = self.eq_valid[:cycles]
        self.eq_frame = self.eq_frame[:cycles]
        self.eq_data = self.eq_data[:cycles]
        return self

    def clear_core(self):
        self.acc = np.zeros((RAILS, RAILS, self.n), dtype=np.int64)
        self.history = np.zeros((RAILS, self.n - 1), dtype=np.int64)
        self.pipeline = {}
        self.outputs = {}
        self.updates = {}
        self.frame_beat = None
        self.prbs_base = 0
        self.pending_pilot = None
        self.capture = None
        self.block_start = None
        self.busy_until = -1
        self.seq_free = -1
        self.pass_event = None
        self.commit_event = None
        self.regs_reset = True
        self.hold_data = 0
        self.last_commit_taps = None

    def core_reset_at(self, edge):
        if edge < RESET_DEPTH:
            return True
        return self.rst_n[edge - RESET_DEPTH] == 0

    def record_regs(self, edge):
        self.reg_history.append((edge, dict(self.regs.values)))

    def record_taps(self, edge):
        self.tap_history.append((edge, self.acc.copy()))

    # One edge
    def step(self, e):
        if self.core_reset_at(e):
            self.in_reset[e] = True
            self.clear_core()
            self.regs.reset()
            self.record_regs(e)
            self.record_taps(e)
            self.eq_valid[e + 1] = 0
            self.eq_frame[e + 1] = 0
            self.eq_data[e + 1] = 0
            return

        regs_before = dict(self.regs.values)
        self.apply_writes(e)
        self.seq_retry(e)
        self.product_stage(e)
        acc_changed = self.accumulator_writes(e)
        self.correlator_events(e)
        if self.valid[e]:
            self.take_beat(e)
        self.output_stage(e)

        if self.regs.values != regs_before:
            self.record_regs(e)
        if acc_changed:
            self.record_taps(e)

    # Register port landing, in the order of the accesses
    def apply_writes(self, e):
        for kind, addr, value, tag in self.writes.get(e, []):
            if kind == 'r':
                self.port_reads[tag] = self.read_now(addr)
            elif 0x100 <= addr <= 0x1FF:
                self.seq_pending.append((addr - 0x100, value))
                self.seq_retry(e)
            else:
                self.regs.write(addr, value)

    def read_now(self, addr):
        if 0x100 <= addr <= 0x1FF:
            assert not self.seq_pending, 'sequence read at a barrier behind a waiting write'
            return self.sequence[addr - 0x100]
        if 0x200 <= addr <= 0x27F:
            lane, index = divmod(addr - 0x200, 32)
            if index >= 4 * self.n:
                return 0
            rail, tap = divmod(index, self.n)
            return int(self.acc[lane, rail, tap] >> 8) & 0xFFFFFFFF
        if addr < 0x100:
            return self.regs.read(addr)
        return 0

    def seq_retry(self, e):
        if not self.seq_pending or e <= self.seq_free:
            return
        for word, value in self.seq_pending:
            self.sequence[word] = value & 0xFFFFFFFF
        if self.seq_history[-1][0] == e:
            self.seq_history.pop()
        self.seq_pending = []
        self.seq_history.append((e, list(self.sequence)))

    # Lane product stage (M) of the beat taken two edges ago
    def product_stage(self, e):
        beat = self.pipeline.pop(e - 2, None)
        if beat is None:
            return
        beat.y = equalize(self.acc, beat.windows, self.regs.out_shift)
        beat.taps_version = len(self.tap_history) - 1
        self.outputs[beat.cycle + 6] = beat
        if beat.strobe is not None:
            pilot = beat.strobe
            slot = pilot['slot']
            amplitude = self.regs.amplitude
            sign = 1 - 2 * pilot['bits']
            error = amplitude * sign - beat.y[:, slot]
            assert np.all(error >= -254) and np.all(error <= 255)
            window = beat.windows[slot]
            pilot['error'] = error
            pilot['products'] = error[:, None, None] * window[None, :, :]
            pilot['acc_read'] = self.acc.copy()
            pilot['write_edge'] = e + 5
            self.updates[e + 5] = pilot

    # Lane accumulator writes (T) and commits
    def accumulator_writes(self, e):
        changed = False
        if self.commit_event is not None and self.commit_event['edge'] == e:
            commit = self.commit_event
            self.commit_event = None
            commit['acc_before'] = self.acc.copy()
            self.acc = commit['taps'] << 8
            self.last_commit_taps = self.acc.copy()
            for edge in range(e, e + 6):
                if edge in self.updates:
                    self.updates.pop(edge)['cancelled'] = commit['edge']
            self.regs.count(ADDR_COMMITS)
            self.commits.append(commit)
            changed = True
        pilot = self.updates.pop(e, None)
        if pilot is not None:
            pilot['lms_en'] = self.regs.lms_en
            pilot['mu'] = [self.regs.mu(c) for c in range(RAILS)]
            if self.regs.lms_en:
                shift = np.array(pilot['mu'])[:, None, None]
                pilot['acc_before'] = self.acc.copy()
                self.acc = sat(self.acc + (pilot['products'] >> shift), 18)
                pilot['acc_after'] = self.acc.copy()
                pilot['applied'] = True
                changed = True
        return changed

    # Correlator pass and tap load
    def correlator_events(self, e):
        event = self.pass_event
        if event is not None and event['start_edge'] == e:
            self.pass_event = None
            words = list(self.sequence)
            assert None not in words, 'pass reads an unwritten sequence word'
            corr = correlate(event['block'], words, self.n, self.regs.lag)
            taps = matched_taps(corr, self.n, self.regs.mf_shift)
            event['words'] = words
            event['corr'] = corr
            event['taps'] = taps
            event['lag'] = self.regs.lag
            event['mf_shift'] = self.regs.mf_shift
            self.regs.count(ADDR_BLOCKS)
            self.passes.append(event)
            self.commit_event = {
                'edge':        event['last_beat'] + 269 + 4 * self.n,
                'taps':        taps,
                'first_cycle': event['first_cycle'],
                'last_beat':   event['last_beat'],
            }

    # Input beat (S0)
    def take_beat(self, e):
        samples = np.array(self.data[e], dtype=np.int64).reshape(RAILS, SAMPLES)
        window = np.concatenate([self.history, samples], axis=1)
        self.history = window[:, SAMPLES:]
        beat = Beat(e, samples, symbol_windows(window, self.n))
        self.beats_by_cycle[e] = beat
        delay = self.regs.delay
        marker = bool(self.frame[e])

        if marker:
            self.pending_pilot = None
            self.frame_beat = 0
            self.regs.count(ADDR_FRAMES)
            self.marker_capture(e)
        elif self.frame_beat is not None:
            self.frame_beat += 1

        if self.frame_beat is not None:
            beat.frame_beat = self.frame_beat
            if self.frame_beat == delay // 4:
                beat.mark_frame = True
            if self.pending_pilot is not None:
                beat.strobe = self.pending_pilot
                beat.strobe['strobe_cycle'] = e
                self.pending_pilot = None
            offset = self.frame_beat - PILOT_START
            if offset >= 0 and offset % PILOT_SPACING == 0:
                q = offset // PILOT_SPACING
                bits = PRBS[(4 * q + np.arange(RAILS)) % len(PRBS)]
                pilot = {
                    'q': q, 'bits': bits, 'pilot_cycle': e, 'slot': delay % 4,
                    'cancelled': None, 'applied': False,
                }
                self.pilots.append(pilot)
                if delay < 4:
                    pilot['strobe_cycle'] = e
                    beat.strobe = pilot
                else:
                    self.pending_pilot = pilot

        if self.capture is not None and not marker:
            self.capture_beat(e, samples)

        self.pipeline[e] = beat

    def marker_capture(self, e):
        if not self.regs.train_en:
            self.capture = None
            return
        if e <= self.busy_until:
            self.regs.count(ADDR_DROPS)
            self.drops.append(e)
            self.capture = None
            return
        self.capture = {'first_cycle': e, 'beats': []}
        self.capture_beat(e, np.array(self.data[e], dtype=np.int64).reshape(RAILS, SAMPLES))

    def capture_beat(self, e, samples):
        self.capture['beats'].append(samples)
        if len(self.capture['beats']) == BLOCK_BEATS:
            block = np.array(self.capture['beats'])
            self.pass_event = {
                'start_edge':  e + 3,
                'last_beat':   e,
                'first_cycle': self.capture['first_cycle'],
                'block':       block,
            }
            self.blocks.append(e)
            self.busy_until = e + PASS_BUSY
            self.seq_free = e + 261
            self.capture = None

    # Output register (O)
    def output_stage(self, e):
        beat = self.outputs.pop(e, None)
        if beat is not None:
            self.hold_data = pack_output(beat.y)
            self.eq_valid[e + 1] = 1
            self.eq_frame[e + 1] = 1 if beat.mark_frame else 0
        else:
            self.eq_valid[e + 1] = 0
            self.eq_frame[e + 1] = 0
        self.eq_data[e + 1] = self.hold_data

    # ========================================================================
    # Queries
    # ========================================================================

    def state_at(self, history, edge):
        chosen = history[0][1]
        for when, value in history:
            if when <= edge:
                chosen = value
            else:
                break
        return chosen

    def window_states(self, history, first, last):
        """States in force after any edge from first - 1 to last."""
        states = [self.state_at(history, first - 1)]
        for when, value in history:
            if first <= when <= last:
                states.append(value)
        return states

    def read_values(self, addr, first, last):
        """Allowed read data of an access whose core side falls in [first, last]."""
        values = []
        if 0x100 <= addr <= 0x1FF:
            word = addr - 0x100
            for state in self.window_states(self.seq_history, first, last + 300):
                values.append(state[word])
            values = [v for v in values if v is not None]
        elif 0x200 <= addr <= 0x27F:
            lane = (addr - 0x200) // 32
            index = (addr - 0x200) % 32
            if index >= 4 * self.n:
                values = [0]
            else:
                rail, tap = divmod(index, self.n)
                for acc in self.window_states(self.tap_history, first, last):
                    values.append(int(acc[lane, rail, tap] >> 8) & 0xFFFFFFFF)
        elif addr == ADDR_ID:
            values = [0x4D510000 | (METAL_REVISION << 8) | self.n]
        elif addr < 0x100:
            for regs in self.window_states(self.reg_history, first, last):
                values.append(regs.get(addr, 0))
        else:
            values = [0]
        unique = []
        for v in values:
            if v not in unique:
                unique.append(v)
        return unique

    def sequence_read_values(self, word, first, last):
        """Allowed data of a sequence read whose core side falls in [first, last]."""
        values = []
        for t in range(first, last + 1):
            landing = t
            for item in self.blocks:
                if item < t <= item + 261:
                    landing = item + 262
            value = self.state_at(self.seq_history, landing)[word]
            if value not in values:
                values.append(value)
        return values

    def taps_at(self, edge):
        return self.state_at(self.tap_history, edge) >> 8

    def quiet_at(self, edge, margin=12):
        """True when nothing in the core moves at this edge and the next."""
        first = max(0, edge - margin)
        if np.any(self.valid[first:edge + 1]):
            return False
        if np.any(self.rst_n[max(0, edge - 6):edge + 1] != self.rst_n[edge]):
            return False
        for item in self.blocks:
            if item <= edge <= item + 269 + 4 * self.n + 2:
                return False
        for item in self.pilots:
            if 'strobe_cycle' in item and item['strobe_cycle'] <= edge <= item['strobe_cycle'] + 8:
                return False
        return True

    # Latency events
    def beat_output(self, beat, acc):
        return pack_output(equalize(acc, beat.windows, self.regs_out_shift(beat)))

    def regs_out_shift(self, beat):
        regs = self.state_at(self.reg_history, beat.cycle + 2)
        return regs[ADDR_EQ_CFG] & 0xF

    def equalized_cycles(self):
        if getattr(self, 'cycle_index', None) is None:
            self.cycle_index = sorted(c for c, b in self.beats_by_cycle.items() if b.y is not None)
        return self.cycle_index

    def next_beat(self, first_cycle):
        cycles = self.equalized_cycles()
        position = bisect.bisect_left(cycles, first_cycle)
        return self.beats_by_cycle[cycles[position]] if position < len(cycles) else None

    def previous_beat(self, cycle):
        cycles = self.equalized_cycles()
        position = bisect.bisect_left(cycles, cycle)
        return self.beats_by_cycle[cycles[position - 1]] if position > 0 else None

    def pilot_events(self):
        """Per applied update: pilot beat, first beat using it, alternatives."""
        events = []
        for pilot in self.pilots:
            if not pilot.get('applied'):
                continue
            first = self.next_beat(pilot['write_edge'] - 1)
            if first is None:
                continue
            previous = self.previous_beat(first.cycle)
            event = {
                'kind':        'pilot',
                'in_cycle':    pilot['pilot_cycle'],
                'first_beat':  first.cycle,
                'out_cycle':   first.cycle + 7,
                'alt_first':   self.beat_output(first, pilot['acc_before']),
                'prev_cycle':  None if previous is None else previous.cycle + 7,
                'alt_prev':    0 if previous is None else self.beat_output(previous, pilot['acc_after']),
            }
            event['seen'] = (pack_output(first.y) != event['alt_first'] and previous is not None
                             and pack_output(previous.y) != event['alt_prev'])
            events.append(event)
        return events

    def training_events(self):
        events = []
        for commit in self.commits:
            first = self.next_beat(commit['edge'] - 1)
            if first is None:
                continue
            previous = self.previous_beat(first.cycle)
            new_acc = commit['taps'] << 8
            event = {
                'kind':        'training',
                'in_cycle':    commit['first_cycle'],
                'first_beat':  first.cycle,
                'out_cycle':   first.cycle + 7,
                'alt_first':   self.beat_output(first, commit['acc_before']),
                'prev_cycle':  None if previous is None else previous.cycle + 7,
                'alt_prev':    0 if previous is None else self.beat_output(previous, new_acc),
            }
            event['seen'] = (pack_output(first.y) != event['alt_first'] and previous is not None
                             and pack_output(previous.y) != event['alt_prev'])
            events.append(event)
        return events

    def pilot_errors(self):
        """Pilot error at the port per strobe: (output cycle, slot, bits, error)."""
        rows = []
        for pilot in self.pilots:
            if 'error' not in pilot:
                continue
            rows.append((pilot['strobe_cycle'] + 7, pilot['slot'], pilot['bits'].copy(),
                         pilot['error'].copy()))
        return rows
