#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py    Testbench vectors of the slice runs
# ----------------------------------------------------------------------------

import math
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import meq_model as mm  # noqa: E402

# ============================================================================
# Port and file formats
# ============================================================================

OP_WRITE       = 1
OP_READ        = 2
OP_RP_RESET    = 3
OP_WRITE_RPRST = 4
OP_XFER_RESET  = 5

EV_PILOT       = 1
EV_TRAINING    = 2
EV_ERROR       = 3
EV_FRAME_SIGN  = 4

FLAG_FIGURES   = 1
FLAG_ALT       = 2
FLAG_ERRORS    = 4

SEL_RP         = 1
SEL_CORE       = 2

# Requests across a reset. Kinds 6 to 8 are left to ECO 1's bench, which is patched onto this file.
OP_RAISE_RESET = 9
OP_HOLD_RESET  = 10

# Core cycles allowed for one register access from request to acknowledge low
ACCESS_CYCLES  = 150

BANNER = '// gen_cases.py generated this file: {} for run {}\n'


def read_n_taps():
    text = open(os.path.join(ROOT, 'rtl', 'meq_pkg.sv')).read()
    found = re.search(r'N_TAPS\s*=\s*(\d+)', text)
    return int(found.group(1)) if found else 7


N = read_n_taps()


def eq_cfg_word(out_shift, delay, mf_shift, amplitude, n_taps=N):
    lag = mm.lag_of(n_taps, delay)
    return out_shift | ((lag & 0x1F) << 4) | (mf_shift << 12) | (amplitude << 16)


def mu_word(mu):
    return mu[0] | (mu[1] << 4) | (mu[2] << 8) | (mu[3] << 12)


# ============================================================================
# Signals
# ============================================================================

class Channel:
    """Polarization mix and T/2 pulse, quantized to 6 bits."""

    def __init__(self, rng, delay, gain=14.0, noise=1.5, angle=0.35):
        self.rng = rng
        self.k0 = mm.lag_of(N, delay) + (N - 1) // 2
        self.gain = gain
        self.noise = noise
        self.pulse = {-2: 0.12, -1: 0.5, 0: 1.0, 1: 0.5, 2: 0.12}
        self.set_angle(angle)

    def set_angle(self, angle):
        c, s = math.cos(angle), math.sin(angle)
        rot = np.array([[c, 0, -s, 0], [0, c, 0, -s], [s, 0, c, 0], [0, s, 0, c]])
        iq = np.array([[1, 0.08, 0, 0], [-0.08, 1, 0, 0], [0, 0, 1, 0.06], [0, 0, -0.06, 1]])
        self.mix = rot @ iq

    def samples(self, symbols):
        """symbols: 4 x S (one valid stream); returns beats x 4 x 8."""
        count = symbols.shape[1]
        length = 2 * count
        x = np.zeros((4, length))
        mixed = self.mix @ symbols
        for k, weight in self.pulse.items():
            offset = self.k0 + k
            for n_index in range(count):
                m = 2 * n_index + offset
                if 0 <= m < length:
                    x[:, m] += weight * mixed[:, n_index]
        x = self.gain * x + self.rng.normal(0, self.noise, x.shape)
        x = np.clip(np.round(x), -32, 31).astype(np.int64)
        return x.reshape(4, count // 4, 8).transpose(1, 0, 2)


def frame_symbols(rng, beats, sequence_symbols):
    """Symbols (4 x 4*beats) of a frame: training block, then payload with pilots."""
    symbols = rng.choice([-1, 1], size=(4, 4 * beats)).astype(np.int64)
    train = min(beats, 256)
    symbols[:, :4 * train] = sequence_symbols[:, :4 * train]
    q = 0
    while 256 + 8 * q < beats:
        n = 4 * (256 + 8 * q)
        bits = mm.PRBS[4 * q + np.arange(4)]
        symbols[:, n] = 1 - 2 * bits
        q += 1
    return symbols


def unit_sequence(rng):
    """Sequence words with +1 and -1 in every 2-bit field."""
    words = []
    for _ in range(256):
        word = 0
        for field in range(16):
            word |= (1 if rng.integers(2) else 3) << (2 * field)
        words.append(word)
    return words


# ============================================================================
# Case builder
# ============================================================================

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.noise = np.random.default_rng(seed + 1000)
        self.rst = []
        self.valid = []
        self.frame = []
        self.data = []
        self.barrier = []
        self.nocheck = []
        self.model_resets = []
        self.ops = []
        self.flags = 0
        self.error_groups = []
        self.frame_signs = []
        self.sequence = [None] * 256
        self.counts = []
        self.zero = np.zeros((4, 8), dtype=np.int64)

    @property
    def now(self):
        return len(self.valid)

    def push(self, valid=0, frame=0, data=None, rst=1):
        # idle cycles carry random samples and markers, which the slice must ignore
        if not valid and data is None:
            data = self.noise.integers(-32, 32, (4, 8))
            frame = int(self.noise.integers(0, 2))
        self.rst.append(rst)
        self.valid.append(valid)
        self.frame.append(frame)
        self.data.append(self.zero if data is None else data)
        self.barrier.append(0)
        self.nocheck.append(False)

    def idle(self, count):
        for _ in range(count):
            self.push()

    def reset(self, count=17, tail=0):
        start = self.now
        for _ in range(count):
            self.push(rst=0)
        self.idle(tail)
        for cycle in range(start, min(start + 10, self.now)):
            self.nocheck[cycle] = True
        return self.now - tail

    def start(self, reset=24):
        for _ in range(reset):
            self.push(rst=0)
        for cycle in range(12):
            self.nocheck[cycle] = True
        self.idle(8)

    def sync(self, pad=2):
        self.idle(pad)
        self.barrier[-1] = 1
        return self.now - 1

    def beats(self, samples, markers=(0,), gaps=None):
        """Valid beats, with markers at the given beat indices and idle cycles before beats in gaps."""
        gaps = gaps or {}
        first = {}
        for b, beat in enumerate(samples):
            self.idle(gaps.get(b, 0))
            first[b] = self.now
            self.push(valid=1, frame=1 if b in markers else 0, data=beat)
        return first

    # Register port
    def op(self, kind, addr=0, wdata=0, start=None, end=None, landing=None, allowed=None,
           k=0, sel=0, hold=0, earliest=0, model=True):
        record = {
            'kind': kind, 'addr': addr, 'wdata': wdata & 0xFFFFFFFF,
            'start': self.now if start is None else start, 'end': end, 'landing': landing,
            'allowed': allowed, 'k': k, 'sel': sel, 'hold': hold, 'earliest': earliest,
            'model': model,
        }
        self.ops.append(record)
        return record

    def write(self, addr, value, **options):
        return self.op(OP_WRITE, addr, value, **options)

    def read(self, addr, **options):
        return self.op(OP_READ, addr, **options)

    def read_count(self, addr, value):
        """A bound read whose model value must equal a count worked out by hand."""
        self.counts.append((self.read(addr), value))

    def load_sequence(self, words):
        for b, word in enumerate(words):
            self.write(0x100 + b, word)
        self.sequence = list(words)

    def read_taps(self, lanes=range(4), indices=None):
        for lane in lanes:
            for i in (range(4 * N) if indices is None else indices):
                self.read(0x200 + 32 * lane + i)

    # Finish
    def finish(self, alt_mu=None):
        self.sync(pad=16)
        self.idle(4)
        barriers = [c for c, flag in enumerate(self.barrier) if flag]
        accesses = []
        previous_end = 0
        for index, op in enumerate(self.ops):
            if op['end'] is None:
                later = [c for c in barriers if c >= op['start']]
                assert later, f'{self.name}: op {index} has no barrier after it'
                op['end'] = later[0]
                op['bound'] = True
                op['landing'] = later[0] + 1
            else:
                op['bound'] = False
                if op['end'] == 'chain':
                    op['end'] = max(op['start'], previous_end) + ACCESS_CYCLES
                assert op['end'] >= max(op['start'], previous_end) + 60, f'{self.name}: op {index} window'
                if op['landing'] is None:
                    op['landing'] = op['start'] + 25
            previous_end = op['end']
            if not op['model']:
                continue
            if op['kind'] in (OP_WRITE, OP_WRITE_RPRST):
                accesses.append((op['landing'], 'w', op['addr'], op['wdata'], index))
            elif op['kind'] == OP_READ and op['bound'] and op['allowed'] is None:
                accesses.append((op['landing'], 'r', op['addr'], 0, index))

        self.model = self.simulate(accesses)
        if alt_mu is not None:
            alt_accesses = [a if a[4] != alt_mu['op'] else (alt_mu['landing'],) + a[1:] for a in accesses]
            self.alt_model = self.simulate(alt_accesses)
            self.flags |= FLAG_ALT
        else:
            self.alt_model = None

        for c in barriers:
            assert self.model.quiet_at(c), f'{self.name}: barrier at {c} is not quiet'

        for index, op in enumerate(self.ops):
            if op['kind'] != OP_READ or op['allowed'] is not None:
                continue
            if op['bound']:
                op['allowed'] = [self.model.port_reads[index]]
            else:
                op['allowed'] = self.window_values(self.model, op)
                if self.alt_model is not None:
                    for value in self.window_values(self.alt_model, op):
                        if value not in op['allowed']:
                            op['allowed'].append(value)
            assert 1 <= len(op['allowed']) <= 8, f'{self.name}: op {index} allows {op["allowed"]}'
        return self

    def window_values(self, model, op):
        addr = op['addr']
        if 0x100 <= addr <= 0x1FF:
            return model.sequence_read_values(addr - 0x100, op['start'], op['end'])
        return model.read_values(addr, op['start'], op['end'])

    def simulate(self, accesses):
        rst = np.array(self.rst)
        for first, last in self.model_resets:
            rst[first:last] = 0
        model = mm.SliceModel(N, [None] * 256)
        return model.run(rst, self.valid, self.frame, self.data, accesses)

    # Writers
    def expected_rows(self, model):
        rows = []
        for c in range(self.now):
            chk = 0 if self.nocheck[c] else 1
            rows.append((chk, int(model.eq_valid[c]), int(model.eq_frame[c]), int(model.eq_data[c])))
        return rows

    def events(self):
        rows = []
        model = self.model
        if self.flags & FLAG_FIGURES:
            for event in model.pilot_events() + model.training_events():
                if not event['seen']:
                    continue
                kind = EV_PILOT if event['kind'] == 'pilot' else EV_TRAINING
                rows.append((kind, event['in_cycle'], event['out_cycle'], event['prev_cycle'], 0,
                             event['alt_first'], event['alt_prev']))
        for group, first, last in self.error_groups:
            for out_cycle, slot, bits, error in model.pilot_errors():
                if first <= out_cycle <= last:
                    code = int(sum(int(b) << i for i, b in enumerate(bits)))
                    amplitude = self.amplitude_at(out_cycle)
                    extra = slot | (code << 2) | (amplitude << 6) | (group << 16)
                    rows.append((EV_ERROR, 0, out_cycle, 0, extra, 0, 0))
        for out_cycle, slot, signs in self.frame_signs:
            extra = slot | (signs << 4)
            rows.append((EV_FRAME_SIGN, 0, out_cycle, 0, extra, 0, 0))
        return rows

    def amplitude_at(self, cycle):
        regs = self.model.state_at(self.model.reg_history, cycle)
        return (regs[mm.ADDR_EQ_CFG] >> 16) & 0x7F

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)

        stim = []
        for c in range(self.now):
            payload = ((self.barrier[c] << 195) | (self.rst[c] << 194) | (self.valid[c] << 193)
                       | (self.frame[c] << 192) | mm.pack_samples(self.data[c]))
            stim.append((payload, self.barrier[c] == 1))
        stim_lines = rle(stim, 200, 54)

        expect_lines = rle([(pack_expect(r), False) for r in self.expected_rows(self.model)], 136, 38)
        alt_lines = []
        if self.alt_model is not None:
            alt_lines = rle([(pack_expect(r), False) for r in self.expected_rows(self.alt_model)], 136, 38)

        op_lines = [pack_op(op) for op in self.ops]
        event_rows = sorted(self.events(), key=lambda row: row[2])
        event_lines = ['{:0100x}'.format(pack_event(e)) for e in event_rows]

        counts = {
            'stim': len(stim_lines), 'expect': len(expect_lines), 'ops': len(op_lines),
            'events': len(event_lines),
        }
        access_time = sum(ACCESS_CYCLES + (400 if op['kind'] == OP_XFER_RESET else 0) for op in self.ops)
        watchdog = 2 * (self.now + access_time) + 20000
        params = [len(stim_lines), len(expect_lines), len(op_lines), len(event_lines), self.flags, N,
                  watchdog, len(self.error_groups) // 2, self.now, len(alt_lines)]

        write_hex(folder, 'stim.hex', stim_lines, self.name, 'stimulus')
        write_hex(folder, 'expect.hex', expect_lines, self.name, 'expected outputs')
        write_hex(folder, 'expect_alt.hex', alt_lines or ['0' * 38], self.name, 'alternative expected outputs')
        write_hex(folder, 'ops.hex', op_lines or ['0' * 104], self.name, 'register port operations')
        write_hex(folder, 'events.hex', event_lines or ['0' * 100], self.name, 'port events')
        write_hex(folder, 'params.hex', ['{:08x}'.format(p) for p in params], self.name, 'parameters')
        return counts


def pack_expect(row):
    chk, valid, frame, data = row
    return (chk << 130) | (valid << 129) | (frame << 128) | data


def pack_op(op):
    allowed = op['allowed'] or []
    value = (op['earliest'] & 0xFFFFFFFF) << 384
    value |= op['kind'] << 380
    value |= op['hold'] << 379
    value |= op['sel'] << 376
    value |= (op['k'] & 0xFF) << 368
    value |= (op['addr'] & 0x3FF) << 356
    # Bits 378 and 367:366 hold the rp_clk edges that the request stays up once the resets end, less
    # one. With hold it stays up until rp_ack.
    up = op.get('edges_up', 1) - 1
    value |= ((up >> 2) & 1) << 378
    value |= (up & 3) << 366
    value |= op['wdata'] << 324
    value |= (op['start'] & 0xFFFFFFFF) << 292
    value |= (op['end'] & 0xFFFFFFFF) << 260
    value |= len(allowed) << 256
    for i, a in enumerate(allowed):
        value |= (a & 0xFFFFFFFF) << (32 * i)
    return '{:0104x}'.format(value)


def pack_event(row):
    kind, in_cycle, out_cycle, prev_cycle, extra, alt_first, alt_prev = row
    prev_cycle = 0xFFFFFFFF if prev_cycle is None else prev_cycle
    return ((kind << 396) | (in_cycle << 364) | (out_cycle << 332) | (prev_cycle << 300)
            | (extra << 268) | (alt_first << 128) | alt_prev)


def rle(items, repeat_shift, digits):
    lines = []
    index = 0
    while index < len(items):
        payload, alone = items[index]
        count = 1
        if not alone:
            while (index + count < len(items) and items[index + count][0] == payload
                   and not items[index + count][1] and count < 0x10000):
                count += 1
        lines.append('{:0{}x}'.format(((count - 1) << repeat_shift) | payload, digits))
        index += count
    return lines


def write_hex(folder, name, lines, case, what):
    with open(os.path.join(folder, name), 'w') as out:
        out.write(BANNER.format(what, case))
        out.write('\n'.join(lines))
        out.write('\n')


# ============================================================================
# Shared scenario steps
# ============================================================================

def configure(case, ctrl=None, eq_cfg=None, mu=None):
    if ctrl is not None:
        case.write(mm.ADDR_CTRL, ctrl)
    if eq_cfg is not None:
        case.write(mm.ADDR_EQ_CFG, eq_cfg)
    if mu is not None:
        case.write(mm.ADDR_MU, mu)


def signal_frames(case, channel, lengths, sequence, gaps=None):
    """Frames back to back through one channel; returns each frame's first-beat cycle."""
    seq_symbols = mm.sequence_symbols(sequence)
    blocks = [frame_symbols(case.rng, length, seq_symbols) for length in lengths]
    symbols = np.concatenate(blocks, axis=1)
    samples = channel.samples(symbols)
    markers = set(np.cumsum([0] + list(lengths[:-1])).tolist())
    first = case.beats(samples, markers=markers, gaps=gaps)
    starts = [first[m] for m in sorted(markers)]
    return starts, symbols


def random_beats(case, count, low=-32, high=32):
    return case.rng.integers(low, high, (count, 4, 8))


def early_beats(case):
    """Valid beats with markers in the four cycles after rst_n rises, none of them taken."""
    for b in range(4):
        case.push(valid=1, frame=b % 2, data=random_beats(case, 1)[0])


def frame_sign_check(case, frame_cycle, symbols, symbol_index, delay):
    slot = delay % 4
    out_cycle = frame_cycle + delay // 4 + 7
    signs = 0
    for c in range(4):
        if symbols[c, symbol_index] < 0:
            signs |= 1 << c
    case.frame_signs.append((out_cycle, slot, signs))


# ============================================================================
# Runs
# ============================================================================

def case_workload():
    case = Case('workload', 11)
    case.flags |= FLAG_FIGURES
    delay = 5
    sequence = unit_sequence(case.rng)
    case.start()
    case.load_sequence(sequence)
    configure(case, ctrl=3, eq_cfg=eq_cfg_word(6, delay, 7, 64), mu=mu_word([0, 1, 0, 1]))
    case.sync()
    channel = Channel(case.rng, delay)
    # 617 and 641 end on a pilot beat, whose strobe would fall on the next marker
    lengths = [700, 617, 560, 641, 600, 700]
    angles = [0.35, 0.42, 0.5, 0.45, 0.38, 0.3]
    for length, angle in zip(lengths, angles):
        channel.set_angle(angle)
        signal_frames(case, channel, [length], sequence)
    case.idle(20)
    case.sync()
    for addr in (mm.ADDR_BLOCKS, mm.ADDR_DROPS, mm.ADDR_COMMITS, mm.ADDR_FRAMES):
        case.read(addr)
    case.read_taps(lanes=[0, 3], indices=range(0, 4 * N, 3))
    return case.finish()


def case_registers():
    case = Case('registers', 12)
    case.start()

    # reset values and identity
    for addr in range(8):
        case.read(addr)
    case.sync()

    # writes, masks and ignored writes
    case.write(mm.ADDR_ID, 0x12345678)
    case.write(mm.ADDR_CTRL, 0xFFFFFFFF)
    case.write(mm.ADDR_MU, 0xFFFFABCD)
    case.write(mm.ADDR_EQ_CFG, 0xFFFFFFFF)
    for addr in range(8):
        case.read(addr)
    case.sync()
    case.write(mm.ADDR_CTRL, 0x2)
    case.write(mm.ADDR_EQ_CFG, eq_cfg_word(3, 6, 9, 100))
    case.read(mm.ADDR_CTRL)
    case.read(mm.ADDR_EQ_CFG)
    for lag in (1, -1, 9, 10, -7, -8, -16, 15, 2 * 8 - (N - 1)):
        case.write(mm.ADDR_EQ_CFG, 5 | ((lag & 0x1F) << 4) | (2 << 12) | (17 << 16))
        case.read(mm.ADDR_EQ_CFG)
    for delay in range(8):
        case.write(mm.ADDR_EQ_CFG, eq_cfg_word(delay, delay, 15 - delay, 1 + 16 * delay))
        case.read(mm.ADDR_EQ_CFG)
    case.write(mm.ADDR_EQ_CFG, eq_cfg_word(0, 3, 0, 0))
    case.read(mm.ADDR_EQ_CFG)
    case.write(mm.ADDR_MU, 0x0000F00F)
    case.read(mm.ADDR_MU)
    case.sync()

    # unmapped addresses read 0 and ignore writes
    for addr in (0x008, 0x011, 0x0FF, 0x280, 0x2FF, 0x300, 0x3FF):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    for addr in range(1, 8):
        case.read(addr)
    case.sync()

    # sequence memory window
    words = [int(w) for w in case.rng.integers(0, 1 << 32, 256, dtype=np.uint64)]
    chosen = [0, 1, 2, 85, 127, 128, 170, 254, 255]
    for b in chosen:
        case.write(0x100 + b, words[b])
    for b in chosen:
        case.read(0x100 + b)
    case.write(0x100 + 85, 0)
    case.read(0x100 + 85)
    case.write(0x100 + 85, 0xFFFFFFFF)
    case.read(0x100 + 85)
    case.sync()

    # tap readback window after reset, and writes into it
    case.write(mm.ADDR_CTRL, 0)
    for lane in range(4):
        for i in range(32):
            case.read(0x200 + 32 * lane + i)
    case.write(0x200 + 5, 0x1FF)
    case.write(0x200 + 32 * 3 + 27, 0x155)
    case.read(0x200 + 5)
    case.read(0x200 + 32 * 3 + 27)
    case.sync()

    # nonzero taps by training, read back with the unused indices
    sequence = unit_sequence(case.rng)
    case.load_sequence(sequence)
    configure(case, ctrl=1, eq_cfg=eq_cfg_word(6, 3, 5, 64), mu=0x4444)
    case.sync()
    case.beats(random_beats(case, 600))
    case.idle(20)
    case.sync()
    case.read_taps()
    for lane in range(4):
        for i in range(4 * N, 32):
            case.read(0x200 + 32 * lane + i)
    case.write(0x200 + 32 * 2 + 3, 0)
    case.read(0x200 + 32 * 2 + 3)
    for addr in (mm.ADDR_BLOCKS, mm.ADDR_DROPS, mm.ADDR_COMMITS, mm.ADDR_FRAMES):
        case.read(addr)
    case.sync()

    # counter clears against markers: the marker swept from before the clear window to after it
    case.write(mm.ADDR_CTRL, 0)
    case.sync()
    for offset in (-30, -8, 0, 2, 4, 6, 8, 10, 12, 14, 17, 20, 30, 60, 200):
        case.idle(max(0, -offset))
        if offset < 0:
            case.beats(random_beats(case, 1, -4, 4), markers=(0,))
            case.idle(-offset - 1)
        start = case.now
        case.write(mm.ADDR_FRAMES, 0, start=start, end=start + ACCESS_CYCLES)
        if offset >= 0:
            case.idle(offset)
            case.beats(random_beats(case, 1, -4, 4), markers=(0,))
        case.idle(ACCESS_CYCLES + 10 + 40 - max(0, offset) % 40)
        case.idle(max(0, offset - ACCESS_CYCLES))
        case.sync()
        allowed = [0] if offset < 0 else [1] if offset > ACCESS_CYCLES else [0, 1]
        case.read(mm.ADDR_FRAMES, allowed=allowed)
        case.sync()

    # clears of every counter in quiet time
    for addr in (mm.ADDR_BLOCKS, mm.ADDR_COMMITS, mm.ADDR_FRAMES, mm.ADDR_DROPS):
        case.write(addr, 0xFFFF)
        case.read(addr)
    case.sync()
    return case.finish()


def case_offsets():
    case = Case('offsets', 13)
    sequence = unit_sequence(case.rng)
    case.start()
    for group, delay in enumerate((2, 5)):
        if group:
            case.reset(17, tail=10)
        configure(case, ctrl=2, eq_cfg=eq_cfg_word(6, delay, 7, 64), mu=mu_word([0, 0, 0, 0]))
        case.sync()
        channel = Channel(case.rng, delay, angle=0.3 + 0.2 * group)
        lengths = [1600, 300]
        starts, symbols = signal_frames(case, channel, lengths, sequence)
        early = (starts[0] + 256 + 7, starts[0] + 256 + 7 + 8 * 20)
        late = (starts[1] - 8 * 20, starts[1])
        case.error_groups.append((2 * group, *early))
        case.error_groups.append((2 * group + 1, *late))
        frame_sign_check(case, starts[1], symbols, lengths[0] * 4, delay)
        case.idle(20)
        case.sync()
        case.read_taps(lanes=[group, 3 - group], indices=range(0, 4 * N, 2))
        case.sync()
    case.flags |= FLAG_ERRORS
    return case.finish()


def case_commit_phase():
    case = Case('commit_phase', 14)
    delay = 2
    sequence = unit_sequence(case.rng)
    case.start()
    case.load_sequence(sequence)
    configure(case, ctrl=3, eq_cfg=eq_cfg_word(6, delay, 7, 64), mu=mu_word([1, 2, 1, 2]))
    case.sync()
    channel = Channel(case.rng, delay, gain=11.0)
    seq_symbols = mm.sequence_symbols(sequence)
    for phase in range(8):
        channel.set_angle(0.2 + 0.12 * phase)
        length = 600
        symbols = frame_symbols(case.rng, length, seq_symbols)
        samples = channel.samples(symbols)
        case.beats(samples, markers=(0,), gaps={256: phase})
        case.idle(20)
        case.sync()
        case.read_taps(indices=range(phase % 4, 4 * N, 7))
        case.sync()
    return case.finish()


def case_markers():
    case = Case('markers', 15)
    sequence = [int(w) for w in case.rng.integers(0, 1 << 32, 256, dtype=np.uint64)]
    case.start()
    case.load_sequence(sequence)
    configure(case, ctrl=1, eq_cfg=eq_cfg_word(4, 3, 6, 64))
    case.sync()

    # marker in mid-capture: block of the second frame is used
    case.beats(random_beats(case, 100 + 600), markers=(0, 100))
    case.idle(20)
    case.sync()
    for addr in (mm.ADDR_BLOCKS, mm.ADDR_DROPS, mm.ADDR_COMMITS, mm.ADDR_FRAMES):
        case.read(addr)
    case.read_taps()
    case.sync()

    # short frame, refused block, frames of the minimum length, markers in drain and load
    lengths = [456, 520, 520, 514, 520, 516, 540, 600]
    markers = set(np.cumsum([0] + lengths[:-1]).tolist())
    case.beats(random_beats(case, sum(lengths)), markers=markers)
    case.idle(20)
    case.sync()
    for addr in (mm.ADDR_BLOCKS, mm.ADDR_DROPS, mm.ADDR_COMMITS, mm.ADDR_FRAMES):
        case.read(addr)
    case.read_taps(lanes=[1, 2])
    case.sync()

    # a marker on every beat with training off carries FRAMES into its high byte and on to saturation
    configure(case, ctrl=0)
    case.sync()
    case.beats(np.zeros((0x10000, 4, 8), dtype=np.int64), markers=range(0x10000))
    case.idle(20)
    case.sync()
    case.read(mm.ADDR_FRAMES)
    case.write(mm.ADDR_FRAMES, 0)
    case.read(mm.ADDR_FRAMES)
    case.sync()
    return case.finish()


def case_corr_lags():
    case = Case('corr_lags', 16)
    words = []
    for _ in range(256):
        words.append(int(case.rng.integers(0, 1 << 32, dtype=np.uint64)))
    case.start()
    case.load_sequence(words)
    seq_symbols = mm.sequence_symbols(words)
    for delay in range(8):
        mf_shift = [0, 9, 3, 15, 6, 12, 1, 8][delay]
        configure(case, ctrl=1, eq_cfg=eq_cfg_word(3 if delay % 2 else 7, delay, mf_shift, 64))
        case.sync()
        if delay % 2:
            beats = random_beats(case, 580)
        else:
            # samples built from the sequence so that the sums reach the top of the accumulator range
            pattern = np.zeros((4, 2048), dtype=np.int64)
            for r in range(4):
                expanded = np.repeat(seq_symbols[(r + delay) % 4], 2)
                pattern[r] = np.clip(expanded * 16 + (r - 2) * 3, -32, 31)
            block = pattern.reshape(4, 256, 8).transpose(1, 0, 2)
            beats = np.concatenate([block, random_beats(case, 324)])
        # gaps inside the training block at odd delays
        gaps = {b: 1 + b % 3 for b in list(range(5, 250, 17)) + [255]} if delay % 2 else None
        case.beats(beats, markers=(0,), gaps=gaps)
        case.idle(20)
        case.sync()
        if delay in (0, 7):
            case.read_taps()
        else:
            case.read_taps(lanes=[delay % 4], indices=range(4 * N))
        case.sync()

    # the sequence block negated takes the matched-filter taps to their negative limit
    configure(case, ctrl=1, eq_cfg=eq_cfg_word(7, 0, 0, 64))
    case.sync()
    pattern = np.zeros((4, 2048), dtype=np.int64)
    for r in range(4):
        pattern[r] = np.clip(-16 * np.repeat(seq_symbols[r], 2) + (r - 2) * 3, -32, 31)
    beats = np.concatenate([pattern.reshape(4, 256, 8).transpose(1, 0, 2), random_beats(case, 324)])
    case.beats(beats, markers=(0,))
    case.idle(20)
    case.sync()
    case.read_taps()
    case.sync()

    # pilot-aligned samples with a small output make every update of the own rail positive,
    # which drives those accumulators into saturation
    configure(case, ctrl=2, eq_cfg=eq_cfg_word(15, 0, 8, 127), mu=0)
    case.sync()
    beats = random_beats(case, 256 + 8 * 60, -3, 4)
    for q in range(60):
        signs = 1 - 2 * mm.PRBS[4 * q + np.arange(4)]
        for b in (255 + 8 * q, 256 + 8 * q):
            beats[b] = 31 * signs[:, None] * np.ones((4, 8), dtype=np.int64)
    beats = np.clip(beats, -32, 31)
    case.beats(beats, markers=(0,))
    case.idle(20)
    case.sync()
    case.read_taps(lanes=[0, 3])
    case.sync()
    return case.finish()


def case_reset_core():
    case = Case('reset_core', 17)
    sequence = unit_sequence(case.rng)
    case.start()
    case.load_sequence(sequence)
    configure(case, ctrl=3, eq_cfg=eq_cfg_word(6, 3, 7, 64), mu=mu_word([2, 2, 2, 2]))
    case.sync()
    channel = Channel(case.rng, 3)

    # reset during the pass of a block
    signal_frames(case, channel, [300], sequence)
    case.reset(17)

    # valid beats while leaving reset: the beat at E0 + 4 is the first one taken
    release = case.now
    early_beats(case)
    assert case.now == release + 4

    # marker on the first taken beat, with an access in the first cycle after reset
    case.write(mm.ADDR_CTRL, 3, start=release, end=release + ACCESS_CYCLES, landing=release + 40)
    case.read(mm.ADDR_MU, start=release + 1, end='chain')
    case.read(mm.ADDR_FRAMES, start=release + 2, end='chain')
    starts, _ = signal_frames(case, channel, [700, 200], sequence)
    assert starts[0] == release + 4
    case.idle(20)
    case.sync()
    for addr in range(8):
        case.read(addr)
    case.read_taps()
    case.sync()

    # reset in mid-capture and in mid-payload, then a marker one cycle late
    configure(case, ctrl=3, eq_cfg=eq_cfg_word(6, 3, 7, 64), mu=mu_word([2, 2, 2, 2]))
    case.sync()
    signal_frames(case, channel, [120], sequence)
    release = case.reset(17)
    case.idle(5)
    case.write(mm.ADDR_CTRL, 1, start=release, end=release + ACCESS_CYCLES, landing=release + 40)
    case.beats(random_beats(case, 650), markers=(0,))
    case.reset(17)
    case.idle(30)
    case.sync()
    for addr in range(8):
        case.read(addr)
    case.read(0x100 + 7)
    case.read(0x100 + 200)
    case.sync()
    return case.finish()


def case_reset_port():
    case = Case('reset_port', 18)
    sequence = unit_sequence(case.rng)
    case.start()
    case.load_sequence(sequence)
    configure(case, ctrl=3, eq_cfg=eq_cfg_word(6, 4, 7, 64), mu=mu_word([2, 1, 2, 3]))
    case.sync()
    channel = Channel(case.rng, 4)

    # register port reset alone in mid-traffic, during a pass and during LMS
    starts, _ = signal_frames(case, channel, [900], sequence, gaps=None)
    for at in (starts[0] + 100, starts[0] + 400, starts[0] + 700):
        case.op(OP_RP_RESET, start=at, end=at + ACCESS_CYCLES, model=False)
    case.idle(20)
    case.sync()
    for addr in range(8):
        case.read(addr)
    case.read_taps(lanes=[0, 1, 2, 3], indices=range(0, 4 * N, 5))
    case.read(0x100 + 33)
    case.sync()

    # both resets together at their minimum lengths, marker on the first taken beat
    case.idle(4)
    fall = case.now
    case.op(OP_RP_RESET, start=fall, end=fall + ACCESS_CYCLES, model=False)
    release = case.reset(17)
    early_beats(case)
    case.write(mm.ADDR_CTRL, 3, start=release + 4, end='chain', landing=release + 60)
    starts, _ = signal_frames(case, channel, [700, 200], sequence)
    assert starts[0] == release + 4
    case.idle(20)
    case.sync()
    for addr in range(8):
        case.read(addr)
    case.read_taps()
    case.sync()
    return case.finish()


def case_reset_transfer():
    case = Case('reset_transfer', 19)
    case.start()
    case.write(mm.ADDR_MU, 0x1357)
    case.sync()
    section = case.now
    case.idle(30)
    trials = []
    for sel in (SEL_RP, SEL_CORE, SEL_RP | SEL_CORE):
        for k in list(range(-2, 12)):
            trials.append((sel, k, 0))
        if sel & SEL_RP:
            for k in (0, 2, 4, 6):
                trials.append((sel, k, 1))
    for number, (sel, k, hold) in enumerate(trials):
        old = 0x1000 + number
        new = 0x2000 + number
        case.write(mm.ADDR_MU, old, model=False)
        case.op(OP_XFER_RESET, mm.ADDR_MU, new, k=k, sel=sel, hold=hold, allowed=[old, 0x4444], model=False)
        case.idle(2)
        case.sync()
    request_reset_trials(case)
    case.idle(4)
    case.sync()
    for cycle in range(section, case.now):
        case.nocheck[cycle] = True
    case.model_resets.append((section + 1, section + 18))

    # the port and the core work after the trials
    configure(case, ctrl=0, eq_cfg=eq_cfg_word(5, 1, 7, 30), mu=0x4321)
    for addr in range(8):
        case.read(addr)
    case.sync()
    case.beats(random_beats(case, 300, -8, 8), markers=(0,))
    case.idle(20)
    case.sync()
    case.read(mm.ADDR_FRAMES)
    case.sync()
    return case.finish()


def case_seq_wait():
    case = Case('seq_wait', 20)
    sequence = unit_sequence(case.rng)
    case.start()
    case.load_sequence(sequence)
    configure(case, ctrl=1, eq_cfg=eq_cfg_word(6, 3, 7, 64))
    case.sync()
    channel = Channel(case.rng, 3)

    # write waiting for the pass, register port reset while it waits, then reads
    starts, _ = signal_frames(case, channel, [600], sequence)
    last = starts[0] + 255
    pass_end = last + 261
    target = 17
    other = 200
    new_word = sequence[target] ^ 0xFFFFFFFF
    case.op(OP_WRITE_RPRST, 0x100 + target, new_word, start=last + 20, end=pass_end + ACCESS_CYCLES,
            k=4, earliest=0)
    case.read(0x100 + target, start=last + 21, end='chain', earliest=pass_end - 4)
    case.read(0x100 + other, start=last + 22, end='chain')
    case.idle(20)
    case.sync()
    case.read(0x100 + target)
    case.read(0x100 + other)
    case.sync()

    # a plain write and a read during the next pass wait for its last read
    starts, _ = signal_frames(case, channel, [600], sequence)
    last = starts[0] + 255
    pass_end = last + 261
    second = 99
    case.write(0x100 + second, 0x0F0F0F0F, start=last + 30, end=pass_end + ACCESS_CYCLES,
               earliest=pass_end - 4)
    case.read(0x100 + target, start=last + 31, end='chain', earliest=pass_end - 4)
    case.idle(20)
    case.sync()
    case.read_taps(lanes=[0, 2])
    case.sync()

    # the next block uses the new contents
    sequence[target] = new_word
    sequence[second] = 0x0F0F0F0F
    signal_frames(case, channel, [600], sequence)
    case.idle(20)
    case.sync()
    case.read_taps(lanes=[1, 3])
    for b in (target, second, other):
        case.read(0x100 + b)
    case.sync()
    return case.finish()


def case_races():
    case = Case('races', 21)
    delay = 3
    sequence = unit_sequence(case.rng)
    case.start()
    case.load_sequence(sequence)
    configure(case, ctrl=3, eq_cfg=eq_cfg_word(6, delay, 7, 64), mu=mu_word([15, 9, 10, 12]))
    case.sync()
    channel = Channel(case.rng, delay)

    # tap readback across a commit and across LMS updates
    starts, _ = signal_frames(case, channel, [1000], sequence)
    commit = starts[0] + 255 + 269 + 4 * N
    case.read(0x200 + 4, start=commit - 40, end=commit - 40 + ACCESS_CYCLES)
    case.read(0x200 + 32 + 9, start=commit + 110, end=commit + 110 + ACCESS_CYCLES)
    case.read(0x200 + 64 + 17, start=commit + 260, end=commit + 260 + ACCESS_CYCLES)
    case.idle(20)
    case.sync()

    # counter read against the next frame's markers
    start = case.now
    case.read(mm.ADDR_FRAMES, start=start, end=start + ACCESS_CYCLES)
    case.beats(random_beats(case, 40, -6, 6), markers=(0, 10, 20, 30))
    case.idle(ACCESS_CYCLES)
    case.sync()

    # MU write against one pilot update: sparse beats so that one update falls in the window
    case.write(mm.ADDR_CTRL, 3)
    case.sync()
    seq_symbols = mm.sequence_symbols(sequence)
    symbols = frame_symbols(case.rng, 300, seq_symbols)
    samples = channel.samples(symbols)
    case.beats(samples[:256], markers=(0,))
    for b in range(256, 300):
        case.idle(40 if b > 256 else 0)
        case.push(valid=1, data=samples[b])
        if b == 264:
            pilot_cycle = case.now - 1
    window_start = pilot_cycle - 60
    case.idle(20)
    case.sync()
    case.read_taps(lanes=[0, 1, 2, 3], indices=[0, 10, 20])
    case.sync()

    # MU write placed once the beats are laid out, with the pilot of beat 264 in its window
    op = case.write(mm.ADDR_MU, mu_word([3, 0, 5, 2]), start=window_start,
                    end=window_start + ACCESS_CYCLES, landing=window_start + 1)
    case.ops.remove(op)
    position = next(i for i, o in enumerate(case.ops) if o['start'] > window_start)
    case.ops.insert(position, op)
    return case.finish(alt_mu={'op': position, 'landing': pilot_cycle + 20})


def case_counters():
    case = Case('counters', 22)
    limit = 0xFFFF
    sequence = unit_sequence(case.rng)
    case.start()
    case.load_sequence(sequence)
    case.write(mm.ADDR_CTRL, 0)
    case.sync()

    # FRAMES with training off, read on each side of both carries into the high byte
    frames = 0
    for count in (255, 1, 255, 1, 88):
        gaps = {b: 1 + b % 4 for b in range(3, count, 29)}
        case.beats(np.zeros((count, 4, 8), dtype=np.int64), markers=range(count), gaps=gaps)
        frames += count
        case.idle(20)
        case.sync()
        case.read_count(mm.ADDR_FRAMES, frames)
        case.sync()
    for addr in (mm.ADDR_BLOCKS, mm.ADDR_DROPS, mm.ADDR_COMMITS):
        case.read_count(addr, 0)
    case.write(mm.ADDR_FRAMES, 0x5A5A0100)
    case.read_count(mm.ADDR_FRAMES, 0)
    case.sync()

    # Blocks at the shortest spacing of 515 beats. Markers on beats 256 to 514
    # fall from L + 1 to L + 259 and are all refused; beat 515 starts the next
    # block. Each block adds one to BLOCKS and COMMITS, 259 to DROPS and 260 to
    # FRAMES, so DROPS and FRAMES saturate before BLOCKS leaves its low byte.
    case.write(mm.ADDR_CTRL, 1)
    case.sync()
    block = np.zeros((515, 4, 8), dtype=np.int64)
    markers = {0} | set(range(256, 515))
    blocks = 0
    for count in (2, 253, 1):
        for _ in range(count):
            case.beats(block, markers=markers)
        blocks += count
        case.idle(60)
        case.sync()
        case.read_count(mm.ADDR_BLOCKS, blocks)
        case.read_count(mm.ADDR_COMMITS, blocks)
        case.read_count(mm.ADDR_DROPS, min(259 * blocks, limit))
        case.read_count(mm.ADDR_FRAMES, min(260 * blocks, limit))
        case.sync()

    # a write of any value clears each counter
    for addr, value in ((mm.ADDR_BLOCKS, 0), (mm.ADDR_DROPS, 0xFFFF), (mm.ADDR_COMMITS, 0x100),
                        (mm.ADDR_FRAMES, 0xFFFFFFFF)):
        case.write(addr, value)
        case.read_count(addr, 0)
    case.sync()
    return case.finish()


# Request trials across a reset: the cut write's value and the reset offsets, which run from the
# request to three rp_clk cycles past its acknowledge (cycle 5) for the write and to five past it
# for the held read. Then the value written to MU before a held read, and the one driven while
# rp_req is low.
RAISE_WRITE   = 0x5DDB242F
RAISE_OFFSETS = range(9)
HOLD_OLD      = 0xE2E1
HOLD_WRITE    = 0xD00D
HOLD_OFFSETS  = range(11)


def read_back(addr, value=None):
    """A register as it reads after reset, or after a write of value."""
    registers = mm.Registers(N)
    if value is not None:
        registers.write(addr, value)
    return registers.read(addr)


def request_reset_trials(case):
    """Requests raised inside a reset that cuts a write, and reads held through one (interface, 5.4)."""
    mu_reset = read_back(mm.ADDR_MU)
    written = read_back(mm.ADDR_MU, RAISE_WRITE)
    identity = read_back(mm.ADDR_ID)

    # a read raised inside the resets that cut a write, up for 1 to 8 edges after them or until rp_ack
    number = 0
    for sel in (SEL_RP, SEL_CORE, SEL_RP | SEL_CORE):
        for k in RAISE_OFFSETS:
            for up in range(9):
                old = 0x1000 + number
                number += 1
                case.write(mm.ADDR_MU, old, model=False)
                op = case.op(OP_RAISE_RESET, mm.ADDR_MU, RAISE_WRITE, k=k, sel=sel, hold=int(up == 0),
                             allowed=[old, mu_reset, written], model=False)
                op['edges_up'] = max(up, 1)
                case.idle(2)
                case.sync()

    # a read of ID held through the resets, lowered 1 to 8 edges after them
    for sel in (SEL_RP, SEL_CORE, SEL_RP | SEL_CORE):
        for k in HOLD_OFFSETS:
            for up in range(1, 9):
                case.write(mm.ADDR_MU, HOLD_OLD, model=False)
                op = case.op(OP_HOLD_RESET, mm.ADDR_MU, HOLD_WRITE, k=k, sel=sel,
                             allowed=[HOLD_OLD, mu_reset, identity], model=False)
                op['edges_up'] = up
                case.idle(2)
                case.sync()


CASES = [
    case_workload, case_registers, case_offsets, case_commit_phase, case_markers, case_corr_lags,
    case_reset_core, case_reset_port, case_reset_transfer, case_seq_wait, case_races, case_counters,
]


def main(names):
    total = 0
    for build in CASES:
        name = build.__name__[len('case_'):]
        if names and name not in names:
            continue
        case = build()
        check_case(case)
        folder = os.path.join(HERE, name)
        counts = case.write_files(folder)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        total += size
        print(f'{name:16s} cycles {case.now:7d}  ops {counts["ops"]:5d}  events {counts["events"]:5d}'
              f'  stim {counts["stim"]:6d}  expect {counts["expect"]:6d}  {size / 1e6:6.2f} MB')
    print(f'total {total / 1e6:.2f} MB')
    return 0


# ============================================================================
# Scenario checks on the model
# ============================================================================

def check_case(case):
    model = case.model
    name = case.name
    for op, value in case.counts:
        assert op['allowed'] == [value], (name, hex(op['addr']), op['allowed'], value)
    if name == 'workload':
        assert len(model.commits) == 6, len(model.commits)
        assert not model.drops
    if name == 'offsets':
        errors = {}
        for group, first, last in case.error_groups:
            values = [np.abs(e).mean() for c, s, b, e in model.pilot_errors() if first <= c <= last]
            errors[group] = np.mean(values)
        for pair in range(len(case.error_groups) // 2):
            assert errors[2 * pair + 1] < 0.5 * errors[2 * pair], errors
        print('  pilot error early/late', {k: round(v, 2) for k, v in errors.items()})
        for out_cycle, slot, signs in case.frame_signs:
            data = model.eq_data[out_cycle]
            assert model.eq_frame[out_cycle] == 1
            for c in range(4):
                value = mm.signed(data >> (32 * c + 8 * slot), 8)
                assert (value < 0) == bool((signs >> c) & 1), (out_cycle, c, value)
    if name == 'commit_phase':
        phases = set()
        for commit in model.commits:
            cancelled = [p for p in model.pilots if p['cancelled'] == commit['edge']]
            strobes = [p['strobe_cycle'] for p in model.pilots
                       if commit['edge'] - 8 <= p.get('strobe_cycle', -99) < commit['edge']]
            phases.add(tuple(commit['edge'] - s for s in strobes))
            assert len(cancelled) <= 1
        assert len(model.commits) == 8 and len(phases) == 8, phases
    if name == 'markers':
        assert len(model.drops) >= 2, model.drops
    if name == 'seq_wait':
        assert len(model.passes) == 3
    if name == 'counters':
        assert len(model.passes) == 256 and len(model.commits) == 256, (len(model.passes), len(model.commits))


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
