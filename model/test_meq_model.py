# ----------------------------------------------------------------------------
# test_meq_model.py    Model checks against direct formula evaluation
# ----------------------------------------------------------------------------

import sys

import numpy as np

import meq_model as mm

N = 7


# ============================================================================
# Direct evaluations
# ============================================================================

def direct_correlation(block, words, lag):
    stream = [[int(block[m // 8, r, m % 8]) for m in range(2048)] for r in range(4)]
    symbols = [[0] * 1024 for _ in range(4)]
    for n in range(1024):
        byte = (words[n // 4] >> (8 * (n % 4))) & 0xFF
        for j in range(4):
            value = (byte >> (2 * j)) & 3
            symbols[j][n] = value - 4 if value >= 2 else value
    corr = {}
    for r in range(4):
        for j in range(4):
            for t in range(N):
                corr[r, j, t] = sum(stream[r][(2 * n + t + lag) % 2048] * symbols[j][n]
                                    for n in range(1024))
    return corr


def direct_taps(corr, mf_shift):
    taps = np.zeros((4, 4, N), dtype=np.int64)
    for j in range(4):
        for r in range(4):
            for t in range(N):
                value = corr[r, j, N - 1 - t] >> mf_shift
                taps[j, r, t] = max(-512, min(511, value))
    return taps


def direct_symbol(stream, taps, n, out_shift):
    out = []
    for c in range(4):
        total = 0
        for r in range(4):
            for t in range(N):
                m = 2 * n - t
                total += int(taps[c, r, t]) * (stream[r][m] if m >= 0 else 0)
        rounding = 0 if out_shift == 0 else 1 << (out_shift - 1)
        out.append(max(-128, min(127, (total + rounding) >> out_shift)))
    return out


def beat_domain_reference(beats, marker_beat, delay, config, seq_words, lms):
    """Full-rate reference in valid-beat time: update of strobe P is in force from beat P + 6."""
    out_shift, mf_shift, amplitude, mu = config
    lag = mm.lag_of(N, delay)
    stream = [[] for _ in range(4)]
    for beat in beats:
        for r in range(4):
            stream[r].extend(int(v) for v in beat[r])
    block = np.array(beats[marker_beat:marker_beat + 256])
    taps_new = direct_taps(direct_correlation(block, seq_words, lag), mf_shift)
    last = marker_beat + 255
    commit = last + 269 + 4 * N
    acc = np.zeros((4, 4, N), dtype=np.int64)
    pending = {}
    outputs = []
    for b in range(len(beats)):
        # writes in force before beat b: edges up to b + 1
        for edge in (b + 1,):
            if edge == commit:
                acc = taps_new << 8
                for w in range(commit, commit + 6):
                    pending.pop(w, None)
            if edge in pending:
                acc = pending.pop(edge)(acc)
        taps = acc >> 8
        ys = [direct_symbol(stream, taps, 4 * b + k, out_shift) for k in range(4)]
        outputs.append(ys)
        frame_beat = b - marker_beat
        pilot_beat = frame_beat - delay // 4
        if pilot_beat >= 256 and (pilot_beat - 256) % 8 == 0:
            q = (pilot_beat - 256) // 8
            slot = delay % 4
            bits = [int(mm.PRBS[4 * q + c]) for c in range(4)]
            errors = [amplitude * (1 - 2 * bits[c]) - ys[slot][c] for c in range(4)]
            n = 4 * b + slot

            def update(acc, errors=errors, n=n):
                new = acc.copy()
                for c in range(4):
                    for r in range(4):
                        for t in range(N):
                            m = 2 * n - t
                            x = stream[r][m] if m >= 0 else 0
                            value = int(acc[c, r, t]) + ((errors[c] * x) >> mu[c])
                            new[c, r, t] = max(-131072, min(131071, value))
                return new
            if lms:
                pending[b + 7] = update
    return outputs, commit


# ============================================================================
# Checks
# ============================================================================

def check_prbs():
    bits = mm.prbs15_bits(32767 * 2)
    assert np.array_equal(bits[:32767], bits[32767:]), 'PRBS period'
    state = 0x7FFF
    for i in range(100):
        out = ((state >> 14) ^ (state >> 13)) & 1
        assert bits[i] == out
        state = ((state << 1) | out) & 0x7FFF


def check_registers():
    regs = mm.Registers(N)
    assert regs.read(0x000) == 0x4D510007
    assert regs.read(0x002) == 0x408006
    assert regs.delay == 3
    regs.write(0x002, 0x408016)
    assert regs.read(0x002) == 0x408006, 'odd lag_offset must be ignored'
    regs.write(0x002, 0x408000 | ((-8 & 0x1F) << 4))
    assert regs.read(0x002) == 0x408006, 'D below 0 must be ignored'
    regs.write(0x002, 0x408000 | (8 << 4))
    assert regs.delay == 7
    regs.write(0x002, 0x408000 | ((-6 & 0x1F) << 4))
    assert regs.delay == 0
    regs.write(0x003, 0xFFFF1234)
    assert regs.read(0x003) == 0x1234


def run_case(delay, seed, lms):
    rng = np.random.default_rng(seed)
    words = [int(w) for w in rng.integers(0, 1 << 32, 256, dtype=np.uint64)]
    reset_cycles = 10
    beats = 900
    total = reset_cycles + 30 + beats + 20
    rst_n = np.ones(total, dtype=np.int64)
    rst_n[:reset_cycles] = 0
    valid = np.zeros(total, dtype=np.int64)
    frame = np.zeros(total, dtype=np.int64)
    data = [np.zeros((4, 8), dtype=np.int64) for _ in range(total)]
    start = reset_cycles + 30
    samples = rng.integers(-32, 32, (beats, 4, 8))
    for b in range(beats):
        valid[start + b] = 1
        data[start + b] = samples[b]
    marker_beat = 5
    frame[start + marker_beat] = 1
    out_shift, mf_shift, amplitude = 5, 7, 40
    mu = [3, 4, 5, 6]
    lag = mm.lag_of(N, delay)
    if N == 8:
        mf_shift = 2
    eq_cfg = out_shift | ((lag & 0x1F) << 4) | (mf_shift << 12) | (amplitude << 16)
    mu_word = mu[0] | (mu[1] << 4) | (mu[2] << 8) | (mu[3] << 12)
    land = reset_cycles + 4 + 2
    writes = [(land, 'w', 0x001, 1 | (2 if lms else 0), 0), (land, 'w', 0x002, eq_cfg, 1),
              (land, 'w', 0x003, mu_word, 2)]
    model = mm.SliceModel(N, words).run(rst_n, valid, frame, data, writes)

    reference, commit = beat_domain_reference(list(samples), marker_beat, delay,
                                              (out_shift, mf_shift, amplitude, mu),
                                              words, lms)
    assert model.commits and model.commits[0]['edge'] == commit + start
    for b in range(beats):
        expected = 0
        for k in range(4):
            for c in range(4):
                expected |= (reference[b][k][c] & 0xFF) << (32 * c + 8 * k)
        got = model.eq_data[start + b + 7]
        assert model.eq_valid[start + b + 7] == 1
        if got != expected:
            raise AssertionError(f'D={delay} lms={lms} beat {b}: {got:032x} != {expected:032x}')
        frame_mark = model.eq_frame[start + b + 7]
        assert frame_mark == (1 if b == marker_beat + delay // 4 else 0)
    applied = sum(1 for p in model.pilots if p.get('applied'))
    return applied


def check_registers_even():
    regs = mm.Registers(8)
    assert regs.read(0x000) == 0x4D510008
    assert regs.delay == 4 and regs.lag == 1
    regs.write(0x002, 0x408000)
    assert regs.lag == 1, 'even lag_offset must be ignored at N = 8'
    regs.write(0x002, 0x408000 | ((-7 & 0x1F) << 4))
    assert regs.delay == 0


def main():
    global N
    check_prbs()
    check_registers()
    check_registers_even()
    for N in (7, 8):
        for delay, seed in ((0, 1), (3, 2), (4, 3), (7, 4)):
            run_case(delay, seed, lms=False)
        for delay, seed in ((2, 5), (5, 6)):
            applied = run_case(delay, seed, lms=True)
            assert applied > 20
    print('model checks pass')
    return 0


if __name__ == '__main__':
    sys.exit(main())
