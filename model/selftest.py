#!/usr/bin/env python3
# ============================================================================
# selftest.py : checks of the model and of the generated cases
# ============================================================================
import argparse
import math
import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import cases, fft, frame, receiver, records  # noqa: E402

# The fixed-point output is the DFT scaled by 1/128 with input shifted up
# by 7, so it lands on numpy.fft.fft of I + jQ. Seven rounded stages and
# the 32767 twiddle scale were seen to stay within 4 units.
FFT_TOLERANCE = 6
START_TOLERANCE = 1


class Failures:
    def __init__(self):
        self.messages = []

    def expect(self, condition, message):
        if not condition:
            self.messages.append(message)
        return condition


# ------------------------------------------------------------------ arithmetic
def reference_fft(i_values, q_values):
    """Scalar transform, one butterfly at a time."""
    re = [int(v) << 7 for v in i_values]
    im = [int(v) << 7 for v in q_values]
    for stage in range(1, 8):
        span = 128 >> stage
        for group in range(0, 128, 2 * span):
            for j in range(span):
                a, b = group + j, group + j + span
                sum_re, sum_im = (re[a] + re[b]) >> 1, (im[a] + im[b]) >> 1
                diff_re, diff_im = (re[a] - re[b]) >> 1, (im[a] - im[b]) >> 1
                if stage < 7:
                    k = j << (stage - 1)
                    cos = round(32767 * math.cos(2 * math.pi * k / 128))
                    sin = round(32767 * math.sin(2 * math.pi * k / 128))
                    diff_re, diff_im = ((diff_re * cos + diff_im * sin + (1 << 14)) >> 15,
                                        (diff_im * cos - diff_re * sin + (1 << 14)) >> 15)
                re[a], im[a], re[b], im[b] = sum_re, sum_im, diff_re, diff_im
    out_re, out_im = [0] * 128, [0] * 128
    for p in range(128):
        k = int(format(p, "07b")[::-1], 2)
        out_re[k], out_im[k] = re[p], im[p]
    return out_re, out_im


def test_fft(failures):
    rng = np.random.default_rng(11)
    columns = [rng.integers(-128, 128, (2, 128)) for _ in range(6)]
    columns.append(np.full((2, 128), -128))
    columns.append(np.full((2, 128), 127))
    n = np.arange(128)
    tone = 127 * np.exp(2j * np.pi * 37.3 * n / 128)
    columns.append(np.array([np.clip(np.round(tone.real), -128, 127), np.clip(np.round(tone.imag), -128, 127)]))
    columns.append(np.array([np.where(n % 2, -128, 127), np.where(n % 3, 127, -128)]))
    worst = 0.0
    for i_values, q_values in columns:
        re, im = fft.transform(i_values[None, :], q_values[None, :])
        scalar_re, scalar_im = reference_fft(i_values, q_values)
        failures.expect(re[0].tolist() == scalar_re and im[0].tolist() == scalar_im,
                        "vector FFT differs from the scalar reference")
        exact = np.fft.fft(i_values + 1j * q_values)
        worst = max(worst, float(np.max(np.abs(re[0] + 1j * im[0] - exact))))
    failures.expect(worst <= FFT_TOLERANCE, f"FFT error {worst:.2f} above {FFT_TOLERANCE}")
    return f"FFT: bit-exact with the scalar reference, largest error against numpy.fft {worst:.2f}"


def test_log_power(failures):
    cases_power = {(0, 0): 0, (1, 0): 0, (1, 1): 8, (1, -1): 8, (0, 3): 8 * 3 + 1,
                   (2, 2): 24, (3, 0): 8 * 3 + 1, (11, 0): 8 * 6 + 7, (181, 0): 8 * 14 + 7,
                   (-32768, 0): 240, (-32768, -32768): 248, (32767, 32767): 247}
    for (re, im), wanted in cases_power.items():
        got = int(fft.log_power(np.array([re]), np.array([im]))[0])
        failures.expect(got == wanted, f"log power of ({re}, {im}) is {got}, wanted {wanted}")
    return f"log power: {len(cases_power)} edge values"


def test_crc(failures):
    value = frame.crc16(b"123456789")
    failures.expect(value == 0x29B1, f"CRC-16 of '123456789' is {value:04x}")
    bits = frame.frame_bits(b"\x01\x02\x03")
    failures.expect(len(bits) == 64 and frame.parse_bits(bits, 0) is not None, "frame bits do not parse back")
    words = records.frame_record(3, b"\x01\x02\x03", 0xBEEF, 0x1234, 77, 1)
    parsed = records.parse_frame_record(words)
    failures.expect(len(words) == 4 and parsed["payload"] == b"\x01\x02\x03" and parsed["bin"] == 77
                    and parsed["increment"] == 512 * 77 and parsed["pass"] == 1, "frame record round trip")
    return "CRC-16/CCITT-FALSE check value 0x29B1, frame bits and frame record round trip"


# ------------------------------------------------------------------ generated cases
def read_case(folder):
    meta = cases.read_hex(folder / "meta.hex")
    beats = cases.read_hex(folder / "stim.hex")
    frame_words = cases.read_hex(folder / "frames.hex")
    column_words = cases.read_hex(folder / "columns.hex")
    frames = []
    for k in range(0, len(frame_words), 8):
        w = frame_words[k:k + 8]
        length = (w[0] >> 16) & 0xFF
        payload = b"".join(word.to_bytes(4, "little") for word in w[2:6])[:length]
        frames.append({"length": length, "start_seq": w[0] & 0xFFFF, "bin": w[1] & 0xFF,
                       "flags": (w[1] >> 8) & 0xFF, "payload": payload, "crc": w[6] & 0xFFFF})
    columns = {column_words[k]: column_words[k + 1:k + 33] for k in range(0, len(column_words), 33)}
    return meta, beats, frames, columns


def check_case(folder, failures, corrupt=False):
    meta, beats, frames, columns = read_case(folder)
    name = folder.name
    slack = cases.build(name, meta[3]).bin_slack if name in cases.BUILDERS else 0
    if corrupt and frames:
        first = frames[0]
        first["payload"] = bytes([first["payload"][0] ^ 0x10]) + first["payload"][1:]
    elif corrupt:
        target = 128 * min(columns)
        samples = 0
        for index, beat in enumerate(beats):
            if not beat >> 16:
                if samples == target:
                    beats[index] ^= 0x0101
                    break
                samples += 1
    before = len(failures.messages)

    failures.expect(meta[0] == len(beats), f"{name}: meta beat count {meta[0]}, file {len(beats)}")
    failures.expect(meta[1] == len(frames), f"{name}: meta frame count {meta[1]}, file {len(frames)}")
    failures.expect(meta[2] == len(columns), f"{name}: meta column count {meta[2]}, file {len(columns)}")
    failures.expect(meta[6] == sum(f["flags"] & 1 for f in frames), f"{name}: meta hidden count")

    # receiver alone on the stimulus, cancelling with re-tracked parameters
    result = receiver.SliceModel().run(beats)
    failures.expect(result.iteration_limit == meta[4], f"{name}: iteration limit {result.iteration_limit}")
    found = list(result.frames)
    for wanted in frames:
        match = [f for f in found if f.length == wanted["length"] and f.payload == wanted["payload"]
                 and f.crc == wanted["crc"]]
        label = f"{name}: frame at column {wanted['start_seq']}"
        # A frame that may be missed is a miss of the specified search,
        # which the model shares.
        if wanted["flags"] & 2 and not match:
            continue
        if not failures.expect(len(match) == 1, f"{label} decoded {len(match)} times"):
            continue
        decoded = match[0]
        found.remove(decoded)
        failures.expect(abs(decoded.start_seq - wanted["start_seq"]) <= START_TOLERANCE,
                        f"{label} starts at column {decoded.start_seq}")
        failures.expect(cases.bin_distance(decoded.bin, wanted["bin"]) <= slack, f"{label} in bin {decoded.bin}")
        if not wanted["flags"] & 2:
            failures.expect(bool(wanted["flags"] & 1) == (decoded.pass_number > 0),
                            f"{label} decoded in pass {decoded.pass_number}")
    failures.expect(not found, f"{name}: {len(found)} frames not in frames.hex")

    for seq, words in columns.items():
        levels = result.live[seq]
        wanted = [sum(int(levels[4 * k + n]) << (8 * n) for n in range(4)) for k in range(32)]
        failures.expect(words == wanted, f"{name}: waterfall column {seq} differs")
    return len(failures.messages) == before


def test_cases(failures, root, names, corrupt):
    passed = []
    for name in names:
        folder = Path(root) / name
        if not failures.expect(folder.is_dir(), f"{name}: no case folder"):
            continue
        if check_case(folder, failures, corrupt=(corrupt == name)):
            passed.append(name)
    return f"cases: {len(passed)} of {len(names)} decoded as expected ({', '.join(passed)})"


def test_corruption_caught(root, names):
    """A case with one payload byte flipped must fail, or the case check proves nothing."""
    name = next((n for n in names if (Path(root) / n / "frames.hex").exists()), None)
    probe = Failures()
    check_case(Path(root) / name, probe, corrupt=True)
    return bool(probe.messages), f"corruption: flipped byte in {name} caught ({probe.messages[:1]})"


def main():
    parser = argparse.ArgumentParser(description="Self-test of the model and the generated cases.")
    parser.add_argument("--root", default=str(cases.CASE_ROOT))
    parser.add_argument("--corrupt", metavar="CASE", help="flip one byte of CASE before checking it")
    parser.add_argument("names", nargs="*", default=list(cases.BUILDERS))
    arguments = parser.parse_args()

    failures = Failures()
    notes = [test_crc(failures), test_log_power(failures), test_fft(failures),
             test_cases(failures, arguments.root, arguments.names, arguments.corrupt)]
    caught, note = test_corruption_caught(arguments.root, arguments.names)
    failures.expect(caught, "a corrupted case passed the case check")
    notes.append(note)

    for note in notes:
        print(note)
    for message in failures.messages:
        print("FAIL", message)
    print("selftest", "FAILED" if failures.messages else "passed")
    return 1 if failures.messages else 0


if __name__ == "__main__":
    sys.exit(main())
