#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : expected offsets and summaries for the bench
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import paq_model                      # noqa: E402
from pattern import frame_planes      # noqa: E402

WORDS_PER_FRAME = 260
FIELDS = ("id", "seed", "cols", "lines", "qp_base", "qp_a", "qp_b", "thresh",
          "ofs_min", "ofs_max", "target_lo", "target_hi", "mask")
LISTED_RECORDS = 8


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Frame list
# ----------------------------------------------------------------------------

def read_frames(path):
    frames = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CaseError(f"cannot read {path}: {error.strerror}")

    for number, line in enumerate(text.splitlines(), 1):
        body = line.split("#", 1)[0].split()
        if not body:
            continue
        where = f"{path}:{number}"
        if len(body) != len(FIELDS):
            raise CaseError(f"{where}: {len(body)} fields, expected {len(FIELDS)}")
        try:
            values = dict(zip(FIELDS, (int(word, 10) for word in body)))
        except ValueError:
            raise CaseError(f"{where}: field is not a decimal integer")

        if values["id"] != len(frames):
            raise CaseError(f"{where}: id {values['id']}, expected {len(frames)}")
        if not 0 <= values["seed"] <= 65535:
            raise CaseError(f"{where}: seed {values['seed']} outside 0..65535")
        settings = paq_model.Settings(**{name: values[name] for name in FIELDS[2:]})
        try:
            settings.check()
        except ValueError as error:
            raise CaseError(f"{where}: {error}")
        frames.append((values["seed"], settings))

    if not frames:
        raise CaseError(f"{path}: no frames")
    return frames


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

@lru_cache(maxsize=8)
def moments_of(seed, cols, lines):
    src, rec0, rec1 = frame_planes(seed, cols, lines)
    geometry = paq_model.Settings(cols=cols, lines=lines, qp_base=0, qp_a=0, qp_b=1)
    return tuple(paq_model.frame_moments(src, rec0, rec1, geometry))


def run(seed, settings):
    moments = moments_of(seed, settings.cols, settings.lines)
    records = [paq_model.block_record(mo, settings) for mo in moments]
    return paq_model.run_records(records, settings)


def hex_words(frame):
    words = frame.beats + [0] * (256 - len(frame.beats))
    words += [frame.summary, len(frame.beats), frame.solve.target, 0]
    assert len(words) == WORDS_PER_FRAME
    return [f"{word:016x}" for word in words]


def listing(index, seed, frame):
    settings, solve = frame.settings, frame.solve
    flags = "nofit_low" if solve.nofit_low else "nofit_high" if solve.nofit_high else "fit"
    lines = [
        f"frame {index}  seed {seed}  cols {settings.cols}  lines {settings.lines}  "
        f"blocks {settings.blocks}  beats {settings.beats}",
        f"  qp_base {settings.qp_base}  qp_a {settings.qp_a}  qp_b {settings.qp_b}  "
        f"thresh {settings.thresh}  ofs {settings.ofs_min}..{settings.ofs_max}  "
        f"target {settings.target_lo}..{settings.target_hi}  mask {settings.mask}",
        f"  result {flags}  target {solve.target}  sum {frame.total}  "
        f"summary {frame.summary:016x}",
        "  pass  target     sum",
    ]
    for number, (target, total) in enumerate(zip(solve.targets, solve.sums)):
        lines.append(f"  {number:4d}  {target:6d}  {total:6d}")

    lines.append("  block      q_a     q_b   bias     slope  ins  part  ofs  record")
    for k, record in enumerate(frame.records[:LISTED_RECORDS]):
        lines.append(f"  {k:5d}  {record.q_a:7d} {record.q_b:7d}  {record.bias:5d}  "
                     f"{record.slope:8d}  {int(record.insensitive):3d}  "
                     f"{int(record.partial):4d}  {frame.offsets[k]:3d}  {record.word():016x}")
    lines.append("")
    return lines


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_atomic(path, lines):
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    os.replace(temporary, path)


def check_hex(path, frame_count):
    words = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    if len(words) != WORDS_PER_FRAME * frame_count:
        raise CaseError(f"{path}: {len(words)} words, expected {WORDS_PER_FRAME * frame_count}")
    for line in words:
        if len(line) != 16 or any(c not in "0123456789abcdef" for c in line):
            raise CaseError(f"{path}: malformed word {line!r}")


def main():
    parser = argparse.ArgumentParser(description="Write expected.hex and expected.txt.")
    parser.add_argument("--frames", default=None, help="frame list (tests/cases/frames.lst)")
    parser.add_argument("--out", default=None, help="output folder (tests/cases)")
    args = parser.parse_args()

    frames_path = Path(args.frames) if args.frames else ROOT / "tests/cases/frames.lst"
    out_dir = Path(args.out) if args.out else ROOT / "tests/cases"
    command = " ".join(["python3 tests/gen_cases.py"] + sys.argv[1:])
    started = time.monotonic()

    try:
        frames = read_frames(frames_path)
        hex_lines = [f"// generated by {command}, do not edit"]
        text_lines = [f"# generated by {command}, do not edit", ""]
        for index, (seed, settings) in enumerate(frames):
            frame = run(seed, settings)
            hex_lines += hex_words(frame)
            text_lines += listing(index, seed, frame)

        out_dir.mkdir(parents=True, exist_ok=True)
        write_atomic(out_dir / "expected.hex", hex_lines)
        write_atomic(out_dir / "expected.txt", text_lines)
        check_hex(out_dir / "expected.hex", len(frames))
    except CaseError as error:
        print(f"gen_cases: error: {error}", file=sys.stderr)
        return 1

    print(f"gen_cases: {len(frames)} frames in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
