import math
import shutil
import sys
from pathlib import Path

import numpy as np

import seabed_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

RMS = 3500
STROBE_PERIOD = 103101
ATTEMPTS = 400
PEAK = 1000

# 16-QAM at unit power in cell units
LEVELS = np.array([-1943, -648, 648, 1943])

# CASES
# Pilots hold (pattern, boost) per subframe. Symbols are drawn again until every
# symbol ends with the wanted pass count and every pass changes the samples.
CASES = [
    dict(name="workload", chains=3, pilots=[(1, 2)], subframe=3, symbols=3,
         threshold=8050, step=272, limit=16, want=16, seed=101,
         purpose="full load for power, 16 working passes on every symbol of both chains"),
    dict(name="siso4", chains=1, pilots=[(1, 2)], subframe=3, symbols=3,
         threshold=9800, step=272, limit=16, want=4, seed=102,
         purpose="SISO power point, the threshold ends the passes after four"),
    dict(name="idle", chains=3, pilots=[(1, 2)], subframe=3, symbols=0,
         threshold=8050, step=272, limit=16, want=None, seed=103,
         purpose="idle power, workload settings and no symbols"),
    dict(name="latency", chains=1, pilots=[(1, 0)], subframe=2, symbols=2,
         threshold=8750, step=272, limit=2, want=2, seed=104,
         purpose="cell-to-carrier latency and strobe-to-release delay"),
    dict(name="strobe", chains=1, pilots=[(1, 0)], subframe=2, symbols=2,
         threshold=8750, step=272, limit=3, want=3, seed=105, history=(0, 1, 2, 3),
         purpose="early strobes, output after k passes"),
    dict(name="regs", chains=3, pilots=[(1, 0)], subframe=0, symbols=0,
         threshold=0xFFFF, step=256, limit=0, want=None, seed=106,
         purpose="kernel window load and readback pattern"),
    dict(name="resets", chains=1, pilots=[(1, 0)], subframe=3, symbols=3,
         threshold=8750, step=272, limit=1, want=1, seed=107,
         purpose="core and fabric resets around a running stream"),
    dict(name="pilots", chains=3, pilots=[(2, 1), (1, 3)], subframe=3, symbols=6,
         threshold=8750, step=272, limit=4, want=4, seed=108,
         purpose="pattern switch SP4_2 to SP3_4 at the first symbol of subframe 2"),
    dict(name="zero_alpha", chains=1, pilots=[(1, 0)], subframe=1, symbols=1,
         threshold="peak", step=256, limit=16, want=16, seed=109,
         purpose="peak power just above A squared with floor(sqrt(P)) = A, so every pass has alpha 0"),
    dict(name="saturate", chains=1, pilots=[(1, 0)], subframe=1, symbols=1,
         threshold=1000, step=256, limit=1, want=1, seed=111, saturate=True,
         purpose="one pass that drives I and Q of four samples past both 16-bit limits"),
    dict(name="patterns", chains=3,
         pilots=[(0, 4), (3, 1), (4, 2), (5, 3), (6, 4), (7, 1), (8, 2), (9, 3), (10, 4), (11, 1), (14, 2), (15, 3)],
         subframe=1, symbols=12, threshold=0xFFFF, step=256, limit=0, want=None, seed=110, carriers_only=True,
         purpose="the allowed patterns that no other case uses, one subframe each, carriers only"),
    dict(name="wake", chains=3, pilots=[(1, 0), (2, 1)], subframe=1, symbols=2,
         threshold=8750, step=272, limit=0, want=0, seed=112,
         purpose="wake-up from the idle state with tone reservation off, one subframe per symbol, symbol 1 on the set "
                 "committed at rest"),
    dict(name="ten_passes", chains=3, pilots=[(1, 2)], subframe=2, symbols=2,
         threshold=8050, step=272, limit=10, want=10, seed=113,
         purpose="ten working passes on both chains, the most that fit a symbol with one lane"),
]


# SYMBOLS

def tr_kernel():
    bins = np.zeros(model.SIZE, dtype=complex)
    for carrier in model.RESERVED:
        bins[(carrier + model.OFFSET - model.SIZE // 2) % model.SIZE] = 1
    kernel = np.fft.ifft(bins)
    kernel = np.roll(kernel, -int(np.argmax(np.abs(kernel))))
    kernel = kernel / kernel[0] * 127
    values = np.stack([np.floor(kernel.real + 0.5), np.floor(kernel.imag + 0.5)], axis=1)
    return model.sat(values.astype(np.int64), 8)


def pattern_kernel(flip):
    # every address bit and both data levels show up in the readback
    word = np.arange(model.SIZE // 2)
    low = (word | ((word & 0xF) << 12)) ^ flip
    high = low ^ 0xFFFF
    raw = np.stack([low, high], axis=1).reshape(-1)
    values = np.stack([raw & 0xFF, (raw >> 8) & 0xFF], axis=1)
    return np.where(values > 127, values - 256, values)


def time_symbol(carriers):
    spectrum = np.roll(carriers[:, 0] + 1j * carriers[:, 1], -model.SIZE // 2)
    samples = np.fft.ifft(spectrum)
    samples *= RMS / math.sqrt(np.mean(np.abs(samples) ** 2))
    values = np.stack([np.floor(samples.real + 0.5), np.floor(samples.imag + 0.5)], axis=1)
    return model.sat(values.astype(np.int64), 16)


def plant_saturation(samples, kernel, threshold, step):
    # A large peak and four samples near full scale, each where the kernel's sidelobe pushes
    # I or Q further out in the first pass, so yI and yQ saturate both ways.
    samples = samples.copy()
    samples[PEAK] = (23000, 23000)
    offsets = np.arange(1, model.SIZE)
    ci, cq = kernel[offsets, 0], kernel[offsets, 1]
    planted = [((30000, 0), np.argmin(ci - cq)), ((-30000, 0), np.argmax(ci - cq)),
               ((0, 30000), np.argmin(ci + cq)), ((0, -30000), np.argmax(ci + cq))]
    for value, index in planted:
        samples[(PEAK + offsets[index]) % model.SIZE] = value

    power, position = model.peak_of(samples)
    alpha = model.correction(power, *samples[position], threshold, step)
    wide = apply_without_saturation(samples, kernel, alpha, position)
    if not (wide[:, 0].max() > 32767 and wide[:, 0].min() < -32768
            and wide[:, 1].max() > 32767 and wide[:, 1].min() < -32768):
        raise RuntimeError("the planted samples do not saturate")
    return samples


def apply_without_saturation(samples, kernel, alpha, position):
    index = (np.arange(model.SIZE) - position) % model.SIZE
    ci, cq = kernel[index, 0], kernel[index, 1]
    ti = alpha[0] * ci - alpha[1] * cq
    tq = alpha[0] * cq + alpha[1] * ci
    return np.stack([samples[:, 0] - ((ti + 64) >> 7), samples[:, 1] - ((tq + 64) >> 7)], axis=1)


def working(outputs):
    return all(np.any(after != before) for before, after in zip(outputs, outputs[1:]))


def make_symbol(case, kernel, chain, symbol, threshold):
    pattern, boost = case["pilots"][symbol // case["subframe"]]
    l = symbol % case["subframe"]
    for attempt in range(ATTEMPTS):
        rng = np.random.default_rng([case["seed"], chain, symbol, attempt])
        cells = LEVELS[rng.integers(0, 4, size=(model.data_cells(pattern, l), 2))]
        carriers, flags = model.pilot_symbol(cells, pattern, boost, l, chain)
        samples = time_symbol(carriers)
        if case.get("saturate"):
            samples = plant_saturation(samples, kernel, threshold, case["step"])
        if threshold == "peak":
            return cells, carriers, flags, samples

        output, passes, outputs = model.tone_reservation(
            samples, kernel, threshold, case["step"], case["limit"], history=True)
        if case["want"] is None or (passes == case["want"] and working(outputs)):
            return cells, carriers, flags, samples
    raise RuntimeError(f"{case['name']}: no symbol with {case['want']} passes for chain {chain} symbol {symbol}")


def peak_threshold(samples):
    power, position = model.peak_of(samples)
    threshold = math.isqrt(power)
    if threshold * threshold == power:
        raise RuntimeError("peak power is a perfect square")
    return threshold


# FILE FORMATS

def write_hex(path, values, digits):
    text = "".join(f"{int(v):0{digits}x}\n" for v in values)
    path.write_text(text)


def settings_words(case, pilot, symbols, threshold):
    pattern, boost = pilot
    return [pattern | boost << 4, case["chains"], threshold, case["step"], case["limit"],
            symbols, STROBE_PERIOD, 0]


def kernel_words(values):
    codes = (values[:, 0] & 0xFF) | ((values[:, 1] & 0xFF) << 8)
    return codes[0::2] | (codes[1::2] << 16)


def cell_words(cells, first):
    words = (cells[:, 0] & 0xFFF) | ((cells[:, 1] & 0xFFF) << 12)
    if first:
        words[0] |= 1 << 24
    return words


def carrier_words(carriers, flags):
    return ((carriers[:, 0] & 0x3FFF) | ((carriers[:, 1] & 0x3FFF) << 14)
            | (flags.astype(np.int64) << 28))


def sample_words(samples):
    return (samples[:, 0] & 0xFFFF) | ((samples[:, 1] & 0xFFFF) << 16)


# CASE WRITER

def write_case(case, cases_dir=CASES_DIR):
    folder = cases_dir / case["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    chains = [0, 1] if case["chains"] == 3 else [0]
    symbols = case["symbols"]
    history = case.get("history", ())
    kernel = tr_kernel()
    threshold = case["threshold"]
    summary = dict(passes={}, threshold=threshold)

    # kernels
    if case["name"] == "regs":
        kernels = [pattern_kernel(0), pattern_kernel(0x5A5A)]
    else:
        kernels = [kernel, kernel]
    if (symbols or case["name"] == "regs") and not case.get("carriers_only"):
        for chain in chains:
            write_hex(folder / f"kernel{chain}.hex", kernel_words(kernels[chain]), 8)

    # symbols per chain
    for chain in chains:
        if not symbols:
            continue
        cells, carriers, samples, outputs, counts = [], [], [], [], []
        if case.get("carriers_only"):
            for symbol in range(symbols):
                pattern, boost = case["pilots"][symbol // case["subframe"]]
                l = symbol % case["subframe"]
                rng = np.random.default_rng([case["seed"], chain, symbol])
                cell = LEVELS[rng.integers(0, 4, size=(model.data_cells(pattern, l), 2))]
                carrier, flags = model.pilot_symbol(cell, pattern, boost, l, chain)
                cells.append(cell_words(cell, l == 0))
                carriers.append(carrier_words(carrier, flags))
            write_hex(folder / f"cells{chain}.hex", np.concatenate(cells), 7)
            write_hex(folder / f"carriers{chain}.hex", np.concatenate(carriers), 8)
            continue
        for symbol in range(symbols):
            cell, carrier, flags, sample = make_symbol(case, kernel, chain, symbol, threshold)
            if threshold == "peak":
                threshold = peak_threshold(sample)
                summary["threshold"] = threshold
            output, passes, steps = model.tone_reservation(
                sample, kernel, threshold, case["step"], case["limit"], history=True)
            cells.append(cell_words(cell, symbol % case["subframe"] == 0))
            carriers.append(carrier_words(carrier, flags))
            samples.append(sample_words(sample))
            outputs.append([sample_words(steps[min(k, passes)]) for k in history] + [sample_words(output)])
            counts.append(passes)

        write_hex(folder / f"cells{chain}.hex", np.concatenate(cells), 7)
        write_hex(folder / f"carriers{chain}.hex", np.concatenate(carriers), 8)
        write_hex(folder / f"ifft{chain}.hex", np.concatenate(samples), 8)
        write_hex(folder / f"gi{chain}.hex", np.concatenate([out[-1] for out in outputs]), 8)
        write_hex(folder / f"passes{chain}.hex", counts, 8)
        for index, k in enumerate(history):
            write_hex(folder / f"gi{chain}_k{k}.hex", np.concatenate([out[index] for out in outputs]), 8)
        summary["passes"][chain] = counts

    if history:
        write_hex(folder / "passes_list.hex", history, 8)

    # settings, and the set committed in the first subframe
    write_hex(folder / "settings.hex", settings_words(case, case["pilots"][0], symbols, summary["threshold"]), 8)
    if case.get("carriers_only"):
        write_hex(folder / "pilot_list.hex", [pattern | boost << 4 for pattern, boost in case["pilots"]], 8)
    elif len(case["pilots"]) > 1:
        write_hex(folder / "settings_next.hex",
                  settings_words(case, case["pilots"][1], symbols, summary["threshold"]), 8)
    return summary


# README

PATTERN_NAMES = ["SP3_2", "SP3_4", "SP4_2", "SP4_4", "SP6_2", "SP6_4", "SP8_2", "SP8_4",
                 "SP12_2", "SP12_4", "SP16_2", "SP16_4", "SP24_2", "SP24_4", "SP32_2", "SP32_4"]


def readme(results):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by ``model/gen_cases.py`` from the",
        "reference model ``model/seabed_model.py`` (run ``make cases`` or",
        "``python3 model/gen_cases.py``). Do not edit them by hand.",
        "",
        "Each case folder holds ``settings.hex`` (PILOT, CHAINS, THRESHOLD, STEP,",
        "LIMIT, number of symbols, strobe period in core cycles, 0) and, for cases",
        "with symbols, the kernels, cells, carriers, IFFT samples, released samples",
        "and pass counts of every enabled chain. The synthetic IFFT symbols are the",
        "inverse FFT of the case's own carriers, scaled to an RMS of about",
        f"{RMS} and rounded to 16 bits. The kernel is the 8-bit tone-reservation",
        "kernel of the reserved carriers at l mod Dy = 0, normalized so that",
        "value 0 is 127.",
        "",
        "Symbol index l restarts at 0 on every cell marked first, so the subframe",
        "length below fixes l for every symbol.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Chains",
        "     - Pilots",
        "     - A / mu / limit",
        "     - Symbols (subframe)",
        "     - Passes",
        "     - Purpose",
    ]
    for case, summary in zip(CASES, results):
        pilots = ", then ".join(f"{PATTERN_NAMES[p]} boost {b}" for p, b in case["pilots"])
        chains = "MIMO" if case["chains"] == 3 else "SISO"
        if summary["passes"]:
            passes = "; ".join(f"chain {chain}: {' '.join(map(str, counts))}"
                               for chain, counts in summary["passes"].items())
        else:
            passes = "none"
        subframe = f" ({case['subframe']})" if case["symbols"] else ""
        lines += [
            f"   * - ``{case['name']}``",
            f"     - {chains}",
            f"     - {pilots}",
            f"     - {summary['threshold']} / {case['step']} / {case['limit']}",
            f"     - {case['symbols']}{subframe}",
            f"     - {passes}",
            f"     - {case['purpose']}",
        ]
    lines += [
        "",
        "``strobe`` also holds ``gi0_k<k>.hex``, the released samples when the",
        "strobe leaves k passes, for the k listed in ``passes_list.hex``.",
        "``pilots`` holds ``settings_next.hex``, the set that software commits",
        "during subframe 1 so that SP3_4 starts at the first symbol of",
        "subframe 2 on both chains, and ``wake`` holds the SP4_2 set of its",
        "symbol 1. ``regs`` holds a kernel pattern for load and readback, with",
        "different words in the two windows. ``patterns`` holds only cells and",
        "carriers, and ``pilot_list.hex`` with the PILOT value of each subframe.",
        "",
    ]
    return "\n".join(lines)


def main(argv):
    # With a folder argument the cases are written there instead of tests/cases, so that a
    # check can compare them with the committed ones without touching the committed files.
    if len(argv) > 2:
        print("usage: gen_cases.py [folder]", file=sys.stderr)
        return 2
    cases_dir = Path(argv[1]) if len(argv) == 2 else CASES_DIR
    cases_dir.mkdir(parents=True, exist_ok=True)
    results = []
    for case in CASES:
        summary = write_case(case, cases_dir)
        results.append(summary)
        print(case["name"], summary["threshold"], summary["passes"])
    (cases_dir / "README.rst").write_text(readme(results))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
