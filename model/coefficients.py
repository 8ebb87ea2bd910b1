# =============================================================================
# coefficients.py
# Coefficient memory image for tests/cases
# =============================================================================
"""Writes tests/cases/coefficients.hex: resampler words 0 to 255, then the
matched-filter words from 256 on. Only the words the lane uses are listed,
one 32-bit word a line from address 0.
"""

import os
import sys

from matched_filter_coefficients import matched_filter_words
from resampler_coefficients import resampler_words

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                      "..", "tests", "cases", "coefficients.hex")


def memory_words():
    resampler = resampler_words()
    if len(resampler) != 256:
        raise ValueError("expected 256 resampler words, got %d" % len(resampler))
    return [word & 0xFFFFFFFF for word in resampler] + matched_filter_words()


def main(path=OUTPUT):
    words = memory_words()
    with open(path, "w") as handle:
        handle.write("// Coefficient memory image, %d words from address 0\n" % len(words))
        handle.write("// 0-255 resampler (word 8p + t), 256-%d matched filter\n"
                     % (len(words) - 1))
        for word in words:
            handle.write("%08x\n" % word)
    print("wrote %d words to %s" % (len(words), os.path.normpath(path)))


if __name__ == "__main__":
    main(*sys.argv[1:])
