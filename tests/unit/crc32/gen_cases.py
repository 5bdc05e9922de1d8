#!/usr/bin/env python3
"""Write the CRC and aligner test frames with their zlib verdicts."""

import argparse
import random
import struct
import zlib
from pathlib import Path

# zlib.crc32 of a frame followed by its own FCS
GOOD_RESULT = 0x2144DF1C

WORD_BYTES = 64


def make_header(words, rng):
    """Build a header that the aligner takes as well formed."""
    frame_type = 1 if words == 2 and rng.random() < 0.25 else 0
    if words == 2:
        length = rng.randint(8, 124)
    else:
        length = rng.randint(125, 252)
    header = frame_type
    header |= rng.randrange(4) << 2
    header |= rng.randrange(4096) << 4
    header |= length << 16
    header |= rng.randrange(3) << 24
    header |= rng.randrange(4) << 26
    header |= rng.randrange(4096) << 28
    header |= rng.randrange(256) << 40
    header |= rng.randrange(4) << 48
    return header


def make_frame(index, rng):
    words = rng.choice((2, 4))
    size = words * WORD_BYTES
    body = struct.pack("<Q", make_header(words, rng))
    body += bytes(rng.randrange(256) for _ in range(size - 12))
    frame = bytearray(body + struct.pack("<I", zlib.crc32(body)))
    # Spoil the FCS of every eighth frame
    if index % 8 == 7:
        frame[size - 2] ^= 0xFF
    return bytes(frame)


def verdict(frame):
    return int(zlib.crc32(frame) == GOOD_RESULT)


def word_lines(frame):
    """Give each 512-bit word as hex, byte 0 in bits 7:0."""
    for start in range(0, len(frame), WORD_BYTES):
        value = int.from_bytes(frame[start:start + WORD_BYTES], "little")
        yield f"{value:0128x}"


def flip_verdicts(frame):
    """Give zlib's verdict for every single-bit error, packed like the frame."""
    bits = 0
    for position in range(len(frame) * 8):
        damaged = bytearray(frame)
        damaged[position // 8] ^= 1 << (position % 8)
        bits |= verdict(bytes(damaged)) << position
    return bits.to_bytes(len(frame), "little")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--frames", type=int, default=64)
    parser.add_argument("--seed", type=int, default=20250)
    parser.add_argument("--wrong-verdict", action="store_true",
                        help="invert the verdict of frame 0, which the test must reject")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    frames = [make_frame(index, rng) for index in range(args.frames)]
    matches = [verdict(frame) for frame in frames]
    if args.wrong_verdict:
        matches[0] ^= 1

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "frames.hex", "w") as words_file, \
         open(args.out / "flip_match.hex", "w") as flips_file:
        for index, frame in enumerate(frames):
            if index % 16 == 0:
                print(f"frame {index}: {len(frame)} bytes, zlib verdict {matches[index]}", flush=True)
            words_file.write("\n".join(word_lines(frame)) + "\n")
            flips_file.write("\n".join(word_lines(flip_verdicts(frame))) + "\n")
    (args.out / "frame_words.hex").write_text("".join(f"{len(frame) // WORD_BYTES:x}\n" for frame in frames))
    (args.out / "frame_match.hex").write_text("".join(f"{match:x}\n" for match in matches))
    print(f"wrote {len(frames)} frames ({sum(matches)} with a good FCS) to {args.out}")


if __name__ == "__main__":
    main()
