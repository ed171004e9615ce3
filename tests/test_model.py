"""Reference model checks against hand-computed cases"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import scu_model as m  # noqa: E402

P = m.P


def test_field_reduction_on_entry():
    assert m.reduce(0xFFFF_FFFF) == 1
    assert m.reduce(P) == 0
    assert m.reduce(0x8000_0000) == 1
    assert m.add(P - 1, 1) == 0
    assert m.sub(0, 1) == P - 1
    assert m.mul(1 << 30, 2) == 1


def test_single_round_by_hand():
    # eq(t) = 1 + t, A(t) = 3 + t, B(t) = 5 + t, C(t) = 7 + t
    tables = [[1, 2], [3, 4], [5, 6], [7, 8]]
    zero_mask = [[0, 0, 0, 0]] * 12
    result = m.run_job(1, 2, zero_mask, tables, [10])
    assert result.polynomials == [[8, 78, 152]]
    assert result.beats == [[11, 13, 15, 17], [0, 1958, 2, 1]]


def test_mask_terms_by_hand():
    # m_1 = 1 + 2X + 3X^2 + 4X^3, m_2 = 5 + 6X + 7X^2 + 8X^3, r = (2, 3)
    mask = [[1, 2, 3, 4], [5, 6, 7, 8]] + [[0, 0, 0, 0]] * 10
    zero = [[0] * 4 for _ in range(4)]
    result = m.run_job(2, 0, mask, zero, [2, 3])
    assert result.polynomials == [[33, 129, 315], [54, 158, 351]]
    assert result.beats[1] == [351, 351, 0, 2]
    assert result.claim_sum == 84


def test_mask_rounds_above_n_are_unused():
    rng = random.Random(7)
    tables = [[rng.getrandbits(32) for _ in range(16)] for _ in range(4)]
    mask = [[rng.getrandbits(32) for _ in range(4)] for _ in range(12)]
    other = mask[:4] + [[rng.getrandbits(32) for _ in range(4)] for _ in range(8)]
    r = [rng.getrandbits(32) for _ in range(4)]
    assert m.run_job(4, 1, mask, tables, r).polynomials == m.run_job(4, 1, other, tables, r).polynomials


def test_raw_values_are_reduced():
    rng = random.Random(3)
    tables = [[rng.randrange(P) for _ in range(16)] for _ in range(4)]
    mask = [[rng.randrange(P) for _ in range(4)] for _ in range(12)]
    r = [rng.randrange(P) for _ in range(4)]
    raw_tables = [[v + P if v + P < 1 << 32 else v for v in t] for t in tables]
    raw_r = [v + P if v + P < 1 << 32 else v for v in r]
    assert m.run_job(4, 0, mask, tables, r).beats == m.run_job(4, 0, mask, raw_tables, raw_r).beats


def test_random_jobs_pass_the_verifier():
    rng = random.Random(11)
    for n in (4, 5, 6):
        tables = [[rng.getrandbits(32) for _ in range(1 << n)] for _ in range(4)]
        mask = [[rng.getrandbits(32) for _ in range(4)] for _ in range(12)]
        r = [rng.getrandbits(32) for _ in range(n)]
        result = m.run_job(n, 4, mask, tables, r)
        assert m.check_transcript(result, r)
        assert result.beats[0] == [m.multilinear_value(t, r) for t in tables]
        assert result.beats[1][2:] == [4, n]


def test_verifier_rejects_a_wrong_round():
    rng = random.Random(5)
    tables = [[rng.getrandbits(32) for _ in range(16)] for _ in range(4)]
    mask = [[rng.getrandbits(32) for _ in range(4)] for _ in range(12)]
    r = [rng.getrandbits(32) for _ in range(4)]
    result = m.run_job(4, 0, mask, tables, r)
    result.polynomials[2][1] = m.add(result.polynomials[2][1], 1)
    assert not m.check_transcript(result, r)


def test_beat_layout():
    assert m.pack_lanes([1, 2, 3, 4]) == 0x00000004_00000003_00000002_00000001
    beats = m.table_beats([[1, 2, 3, 4, 5, 6, 7, 8]] * 4)
    assert len(beats) == 8
    assert beats[1] == m.pack_lanes([5, 6, 7, 8])


def test_pair_cycles_of_the_schedule():
    assert m.MULTIPLIERS == 2
    assert m.slice_pair_cycles(12) == 512 * 3 + 511 * 7 == 5113
    assert m.slice_pair_cycles(12, 3) == 512 * 2 + 511 * 5 == 3579
    assert m.slice_pair_cycles(4) == 2 * 3 + 1 * 7
    assert [m.round_pairs(12, j) for j in range(1, 13)] == [512, 256, 128, 64, 32, 16, 8, 4, 2, 1, 0, 0]
    assert m.slice_pair_cycles(12) < m.SUMCHECK_CYCLES_LIMIT[m.MULTIPLIERS] == 5750
    assert m.slice_pair_cycles(12, 3) < m.SUMCHECK_CYCLES_LIMIT[3] == 4200


def test_status_after_power_up_and_clear():
    regs = m.Registers()
    assert regs.status() == m.ABORTED | m.CORE_DOWN
    assert regs.read(m.REG_PLL_CTRL) == 0x109
    regs.pll_locked()
    assert regs.status() == m.ABORTED | m.LOCK
    assert regs.read(m.REG_PLL_CTRL) == 0x10109
    assert regs.write(m.REG_CTRL, m.CMD_CLEAR) == m.LOCK


def test_command_refusals():
    regs = m.Registers()
    regs.pll_locked()
    # aborted: state conflict, but configuration first
    assert regs.write(m.REG_CTRL, m.CMD_LOAD_MASK) & m.ERR_STATE
    regs.write(m.REG_CFG, 5 << 8)
    status = regs.write(m.REG_CTRL, m.CMD_LOAD_MASK)
    assert status & m.ERR_CONFIG
    regs.write(m.REG_CTRL, m.CMD_CLEAR)
    assert regs.write(m.REG_CTRL, 6) == m.LOCK | m.ERR_CONFIG
    regs.write(m.REG_CTRL, m.CMD_CLEAR)
    regs.write(m.REG_CFG, 0x0203)
    assert regs.write(m.REG_CTRL, m.CMD_LOAD_TABLES) & m.ERR_CONFIG
    assert regs.write(m.REG_CTRL, m.CMD_START) & m.ERR_STATE
    regs.write(m.REG_CTRL, m.CMD_CLEAR)


def test_job_sequence_and_pll_refusal():
    regs = m.Registers()
    regs.pll_locked()
    regs.write(m.REG_CTRL, m.CMD_CLEAR)
    regs.write(m.REG_CFG, 0x0104)
    assert regs.write(m.REG_CTRL, m.CMD_LOAD_MASK) & m.BUSY
    assert regs.write(m.REG_CTRL, m.CMD_LOAD_TABLES) & m.ERR_STATE
    assert regs.write(m.REG_PLL_CTRL, 0x0) & m.ERR_PLL
    assert regs.read(m.REG_PLL_CTRL) == 0x10109
    for _ in range(12):
        assert regs.load_beat()
    assert not regs.load_beat()
    assert regs.status() & (1 << (m.MASK_LOADED_SHIFT + 1))
    regs.write(m.REG_CTRL, m.CMD_CLEAR)
    regs.write(m.REG_CTRL, m.CMD_LOAD_TABLES)
    for _ in range(16):
        regs.load_beat()
    assert regs.status() & m.TABLES_LOADED
    regs.write(m.REG_CFG, 0x010F)
    assert regs.write(m.REG_CTRL, m.CMD_START) & m.BUSY
    assert not regs.status() & m.TABLES_LOADED
    regs.job_done()
    assert regs.status() & m.DONE
    regs.write(m.REG_CTRL, m.CMD_ABORT)
    assert regs.status() == m.LOCK | m.ABORTED | (1 << (m.MASK_LOADED_SHIFT + 1))


def test_core_down_refuses_and_resets():
    regs = m.Registers()
    regs.pll_locked()
    regs.write(m.REG_CTRL, m.CMD_CLEAR)
    regs.write(m.REG_PLL_CTRL, 0x009)
    assert regs.status() == m.ABORTED | m.CORE_DOWN
    assert regs.write(m.REG_CTRL, m.CMD_CLEAR) == m.ABORTED | m.CORE_DOWN | m.ERR_DOWN
    regs.write(m.REG_PLL_CTRL, 0x109)
    regs.pll_locked()
    assert regs.status() == m.ABORTED | m.LOCK | m.ERR_DOWN
    regs.reg_reset()
    assert regs.status() == m.ABORTED | m.CORE_DOWN


# run without pytest
if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
