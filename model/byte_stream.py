# =============================================================================
# byte_stream.py
# Reference model of the tagged output byte stream
# =============================================================================
"""Packing, round-robin merge and bit checking of the output bus.

Each lane packs its bits into bytes with the first bit in bit 7. A lane's
partial byte is dropped when the lane stops or is soft-reset. Lanes with a
full byte are served round-robin, one byte per clk_div cycle at most. The
receiver aligns the first ALIGN_BITS bits of a lane after lock against the
periodic transmitted sequence and then requires every later bit to match.
"""

from collections import deque

LANES = 3
FIFO_DEPTH = 4
ALIGN_BITS = 32


# -----------------------------------------------------------------------------
# Packing
# -----------------------------------------------------------------------------

def pack(bits):
    """Pack bits into bytes, first bit in bit 7; a partial tail is dropped."""
    result = []
    for start in range(0, len(bits) - 7, 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | (bit & 1)
        result.append(value)
    return result


def unpack(data):
    """Bits of a byte sequence, bit 7 of each byte first."""
    return [(value >> shift) & 1 for value in data for shift in range(7, -1, -1)]


# -----------------------------------------------------------------------------
# Output bus
# -----------------------------------------------------------------------------

def merge(bit_events, cycles):
    """Model the output bus in clk_div cycles.

    bit_events maps a clk_div cycle to a list of (lane, bit) taken in that
    cycle. Returns the (cycle, lane, byte) entries launched on the bus and
    the per-lane overflow flags.
    """
    partial = [[] for _ in range(LANES)]
    fifo = [deque() for _ in range(LANES)]
    overflow = [False] * LANES
    pointer = 0
    launched = []

    for cycle in range(cycles):
        # Round-robin grant from the lane after the last one served
        for step in range(LANES):
            lane = (pointer + step) % LANES
            if fifo[lane]:
                launched.append((cycle, lane, fifo[lane].popleft()))
                pointer = (lane + 1) % LANES
                break

        # Bits of this cycle
        for lane, bit in bit_events.get(cycle, []):
            partial[lane].append(bit)
            if len(partial[lane]) == 8:
                if len(fifo[lane]) < FIFO_DEPTH:
                    fifo[lane].append(pack(partial[lane])[0])
                else:
                    overflow[lane] = True
                partial[lane] = []

    return launched, overflow


def lane_bytes(launched, lane):
    return [value for _, tag, value in launched if tag == lane]


# -----------------------------------------------------------------------------
# Bit checker
# -----------------------------------------------------------------------------

def window_offsets(sequence, length=ALIGN_BITS):
    """Map every cyclic window of the sequence to its offsets."""
    period = len(sequence)
    table = {}
    for offset in range(period):
        window = tuple(sequence[(offset + j) % period] for j in range(length))
        table.setdefault(window, []).append(offset)
    return table


def is_unambiguous(sequence, length=ALIGN_BITS):
    return all(len(offsets) == 1
               for offsets in window_offsets(sequence, length).values())


def check(received, sequence, length=ALIGN_BITS):
    """Apply the alignment rule; returns (offset, index of first error).

    The offset is None when the first bits match no place in the sequence,
    and the error index is None when every later bit matches.
    """
    if len(received) < length:
        return None, None
    offsets = window_offsets(sequence, length).get(tuple(received[:length]), [])
    if len(offsets) != 1:
        return None, 0
    offset = offsets[0]
    period = len(sequence)
    for index in range(length, len(received)):
        if received[index] != sequence[(offset + index) % period]:
            return offset, index
    return offset, None


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def _self_check():
    import random

    generator = random.Random(5)
    sequence = [generator.randint(0, 1) for _ in range(200)]
    assert is_unambiguous(sequence)
    assert unpack(pack([1, 0, 0, 0, 0, 0, 0, 1, 1])) == [1, 0, 0, 0, 0, 0, 0, 1]

    # Three lanes, one bit each per 16 clk_div cycles, staggered
    start = [17, 60, 101]
    events = {}
    for lane in range(LANES):
        for index in range(120):
            bit = sequence[(start[lane] + index) % len(sequence)]
            events.setdefault(3 + 16 * index + lane, []).append((lane, bit))
    launched, overflow = merge(events, 16 * 130)
    assert not any(overflow)
    assert all(b[0] > a[0] for a, b in zip(launched, launched[1:]))
    for lane in range(LANES):
        offset, error = check(unpack(lane_bytes(launched, lane)), sequence)
        assert offset == start[lane] and error is None, (lane, offset, error)

    # One flipped bit must be found
    received = unpack(lane_bytes(launched, 1))
    received[50] ^= 1
    assert check(received, sequence) == (start[1], 50)

    # A stale partial byte in front of new bits must not align
    stale = sequence[10:15] + sequence[90:200]
    assert check(stale, sequence)[0] is None
    print("byte_stream self-check passed")


if __name__ == "__main__":
    _self_check()
