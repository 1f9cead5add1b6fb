"""Unit tests of the lane, reconstruction unit and quantizer parameters against the model."""

import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import rdoq_model as model  # noqa: E402

BENCH_DIR = Path(__file__).resolve().parent
WORK_DIR = Path(os.environ.get("RDOQ_UNIT_WORK", ROOT / "build" / "unit")).resolve()
RTL = [
    "rtl/rdoq_pkg.sv",
    "rtl/rdoq_clkgate.sv",
    "rtl/rdoq_cmp2.sv",
    "rtl/rdoq_qparams.sv",
    "rtl/rdoq_joint.sv",
    "rtl/rdoq_cand.sv",
    "rtl/rdoq_dequant.sv",
    "rtl/rdoq_branch.sv",
    "rtl/rdoq_acs.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_recon.sv",
]
ICG_MODEL = BENCH_DIR / "icgx1_model.sv"
BUILD_JOBS = "4"
RUN_TIMEOUT_S = 600


# Verilator build and run

def build(name, top, bench, params=()):
    """Builds one bench into WORK_DIR/name and returns that folder."""
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not on PATH"
    work = WORK_DIR / name
    work.mkdir(parents=True, exist_ok=True)
    command = [
        verilator, "--binary", "--timing", "-j", BUILD_JOBS,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "--top-module", top, "-o", "sim", "--Mdir", str(work / "obj"),
    ]
    command += [f"-G{key}={value}" for key, value in params]
    command += [str(ROOT / f) for f in RTL] + [str(ICG_MODEL), str(BENCH_DIR / bench)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    return work


def run(work, plusargs):
    result = subprocess.run([str(work / "obj" / "sim")] + [f"+{a}" for a in plusargs],
                            cwd=work, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output[-4000:]
    assert "FAIL" not in output, output[-4000:]
    lines = [line for line in output.splitlines() if line.startswith("PASS")]
    assert lines, output[-4000:]
    return lines[-1]


def write_hex(path, values, digits):
    with open(path, "w") as f:
        for value in values:
            f.write(f"{value:0{digits}x}\n")


# Operands and coefficients

def op_word(op):
    """mode_op_t as packed in rdoq_pkg, most significant field first."""
    fields = (
        (op["mode"], 2),
        (1 if op["csign"] < 0 else 0, 1),
        (op["cost_shift"], 5),
        (op["lam"], 16),
        (op["ls"], 7),
        (op["qs"], 15),
        (op["dq_shift"] & 0x3F, 6),
        (op["q_shift"], 6),
    )
    word = 0
    for value, width in fields:
        assert 0 <= value < (1 << width)
        word = (word << width) | value
    return word


def random_qp(rng, bitdepth):
    top = 63 + 6 * (bitdepth - 8)
    return rng.choice((0, top, 127, rng.randint(0, top), rng.randint(0, top), rng.randint(0, 127)))


def coefficient(rng, kind, step):
    if kind == "extreme":
        return rng.choice((-32768, 32767, -32767, 0, rng.randint(-32768, 32767)))
    if kind == "full":
        return rng.randint(-32768, 32767)
    if kind == "small":
        return rng.randint(-6, 6)
    value = int(rng.expovariate(1.0) * step * rng.choice((0.3, 1.0, 3.0)))
    value = min(value, 32767)
    return value if rng.random() < 0.5 else -value


def random_tu(rng, kind):
    log2w = rng.randint(2, 5)
    log2h = rng.randint(2, 5)
    if kind != "extreme" and rng.random() < 0.6:
        log2w, log2h = rng.choice(((2, 2), (2, 3), (3, 2), (3, 3)))
    bitdepth = rng.randint(8, 11)
    qp = tuple(random_qp(rng, bitdepth) for _ in range(3))
    n = 1 << (log2w + log2h)
    step = 2.0 ** ((qp[0] - 4) / 6.0)
    return {
        "log2w": log2w,
        "log2h": log2h,
        "bitdepth": bitdepth,
        "qp": qp,
        "csign": rng.choice((1, -1)),
        "cost_shift": rng.choice((0, 31, rng.randint(0, 12), rng.randint(0, 31))),
        "lam": rng.choice((0, 65535, rng.randint(0, 65535), rng.randint(0, 4000))),
        "table": [rng.choice((0, 1023, rng.randint(0, 1023), rng.randint(1, 200))) for _ in range(64)],
        "cb": [coefficient(rng, kind, step) for _ in range(n)],
        "cr": [coefficient(rng, kind, step) for _ in range(n)],
    }


# Lane

def lane_files(work, mode, seed, tu_count):
    rng = random.Random(seed)
    kinds = ("typical", "typical", "small", "extreme", "full")
    pairs, ops, rates, words, results = [], [], [], [], []
    for index in range(tu_count):
        tu = random_tu(rng, kinds[index % len(kinds)])
        trace = model.trellis(mode, tu)
        bank = rng.randint(0, 1)
        ops.append((op_word(trace["op"]) << 1) | bank)
        for rate, lrate in model.lr_bank(tu["table"], tu["lam"]):
            rates.append((rate << 21) | lrate)
        n = len(tu["cb"])
        for p in range(n - 1, -1, -1):
            pairs.append((index << 46) | (int(p == n - 1) << 45) | (int(p == 0) << 44)
                         | (p << 34) | (model.pclass(p) << 32)
                         | ((tu["cb"][p] & 0xFFFF) << 16) | (tu["cr"][p] & 0xFFFF))
        for w in range(n // 4 - 1, -1, -1):
            data = 0
            for j in range(4):
                for nxt, (pick, cand) in enumerate(trace["survivors"][4 * w + j]):
                    data |= ((cand << 1) | pick) << (16 * j + 4 * nxt)
            words.append((index << 73) | (bank << 72) | (w << 64) | data)
        results.append((trace["trellis_dist"] << 23) | (trace["final_state"] << 21) | trace["rate"])
    write_hex(work / "lane_pairs.hex", pairs, 15)
    write_hex(work / "lane_ops.hex", ops, 15)
    write_hex(work / "lane_rates.hex", rates, 8)
    write_hex(work / "lane_words.hex", words, 22)
    write_hex(work / "lane_results.hex", results, 17)
    return len(pairs), len(words)


@pytest.mark.parametrize("mode", model.MODES)
def test_lane(mode):
    work = build(f"lane{mode}", "lane_tb", "lane_tb.sv", [("MODE", mode)])
    for seed, stall, gap in ((10 * mode + 1, 0, 0), (10 * mode + 2, 30, 10), (10 * mode + 3, 60, 0)):
        pair_count, word_count = lane_files(work, mode, seed, 40)
        run(work, [f"pairs={pair_count}", "tus=40", f"words={word_count}",
                   f"stall={stall}", f"gap={gap}", f"seed={seed}"])


# Reconstruction unit

def recon_files(work, seed, count):
    """Inputs in runs of one TU's operands, since the unit holds them per TU."""
    rng = random.Random(seed)
    inputs, expected = [], []
    run_left = 0
    for index in range(count):
        if run_left == 0:
            kind = ("typical", "small", "extreme", "full")[rng.randint(0, 3)]
            tu = random_tu(rng, kind)
            mode = rng.choice(model.MODES)
            op = model.mode_op(tu, mode)
            run_left = rng.choice((1, 2, rng.randint(1, 64)))
        run_left -= 1
        p = rng.randrange(len(tu["cb"]))
        cb = tu["cb"][p]
        cr = tu["cr"][p]
        state = rng.randint(0, 3)
        cand = rng.randint(0, 2)
        c = model.joint(mode, cb, cr, op["csign"])
        k = model.candidates(c, op["qs"], op["q_shift"])[state >> 1][cand]
        level = -k if c < 0 else k
        _, cb_rec, cr_rec = model.level_error(mode, cb, cr, level, state, op)
        inputs.append((op_word(op) << 36) | ((cb & 0xFFFF) << 20) | ((cr & 0xFFFF) << 4)
                      | (state << 2) | cand)
        expected.append(((level & 0xFFFF) << 32) | ((cb_rec & 0xFFFF) << 16) | (cr_rec & 0xFFFF))
    write_hex(work / "recon_inputs.hex", inputs, 24)
    write_hex(work / "recon_expected.hex", expected, 12)


def test_recon():
    work = build("recon", "recon_tb", "recon_tb.sv")
    for seed, stall, gap in ((101, 0, 0), (102, 30, 20), (103, 60, 0)):
        recon_files(work, seed, 20000)
        run(work, ["inputs=20000", f"stall={stall}", f"gap={gap}", f"seed={seed}"])


# Four-state runs of the same benches, shorter

def test_icarus():
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    assert iverilog and vvp, "iverilog or vvp is not on PATH"
    work = WORK_DIR / "icarus"
    work.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / f) for f in RTL] + [str(ICG_MODEL)]
    pair_count, word_count = lane_files(work, 1, 7, 6)
    recon_files(work, 8, 2000)
    runs = (
        ("lane_tb", "lane_tb.sv", ["-P", "lane_tb.MODE=1"],
         [f"pairs={pair_count}", "tus=6", f"words={word_count}", "stall=30", "gap=10", "seed=7"]),
        ("recon_tb", "recon_tb.sv", [], ["inputs=2000", "stall=30", "gap=10", "seed=8"]),
    )
    for top, bench, options, plusargs in runs:
        image = work / f"{top}.vvp"
        result = subprocess.run([iverilog, "-g2012", *options, "-s", top, "-o", str(image), *sources,
                                 str(BENCH_DIR / bench)], capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
        result = subprocess.run([vvp, "-n", str(image)] + [f"+{a}" for a in plusargs],
                                cwd=work, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        output = result.stdout + result.stderr
        assert result.returncode == 0, output[-4000:]
        assert "FAIL" not in output and "PASS" in output, output[-4000:]


# Quantizer parameters

def test_qparams():
    work = build("qparams", "qparams_tb", "qparams_tb.sv")
    expected = []
    for index in range(8192):
        qp = index >> 6
        log2w = ((index >> 4) & 3) + 2
        log2h = ((index >> 2) & 3) + 2
        bitdepth = (index & 3) + 8
        par = model.qparams(qp, log2w, log2h, bitdepth)
        expected.append((par["ls"] << 27) | (par["qs"] << 12)
                        | ((par["dq_shift"] & 0x3F) << 6) | par["q_shift"])
    write_hex(work / "qparams_expected.hex", expected, 9)
    run(work, [])
