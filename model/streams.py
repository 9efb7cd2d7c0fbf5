# ----------------------------------------------------------------------------
# streams.py  Stream packing, frames and bank hand-over
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field


class StreamError(Exception):
    pass


@dataclass
class Bank:
    threshold: int
    words: int = 0
    passed: bool = False
    reason: str = ""


@dataclass
class Outbound:
    words: list = field(default_factory=list)
    halves: list = field(default_factory=list)     # halfwords in each word
    frames: list = field(default_factory=list)     # halfwords per frame
    banks: list = field(default_factory=list)
    open_halfwords: int = 0                        # left in an unfinished frame


# ============================================================================
# Outbound packing
# ============================================================================

def pack_outbound(halfwords, settings_at):
    """Pack (cycle, halfword) pairs into outbound words and banks.

    settings_at(cycle) gives the settings in use when a halfword is appended.
    """
    result = Outbound()
    frame_left = 0
    low = None
    bank = None
    entries = []                                   # (cycle, word, ends frame)

    for cycle, value in halfwords:
        if frame_left == 0:
            frame_left = settings_at(cycle).out_frame
            result.frames.append(0)
        result.frames[-1] += 1
        frame_left -= 1
        if low is None:
            low = value
            if frame_left == 0:
                entries.append((cycle, low, True))
                result.halves.append(1)
                low = None
        else:
            entries.append((cycle, low | (value << 16), frame_left == 0))
            result.halves.append(2)
            low = None

    # Banks latch the threshold in use when their first word enters
    for cycle, word, ends_frame in entries:
        if bank is None:
            bank = Bank(settings_at(cycle).out_threshold)
            result.banks.append(bank)
        bank.words += 1
        result.words.append(word)
        if bank.words == bank.threshold or ends_frame:
            bank.passed = True
            bank.reason = "threshold" if bank.words == bank.threshold else "frame end"
            bank = None

    result.open_halfwords = frame_left
    return result


def check_outbound(outbound):
    if outbound.open_halfwords:
        raise StreamError(f"outbound frame left open with {outbound.open_halfwords} "
                          "halfwords missing")
    stuck = [bank for bank in outbound.banks if not bank.passed]
    if stuck:
        raise StreamError(f"outbound bank with {stuck[0].words} words never passes")


# ============================================================================
# Inbound hand-over
# ============================================================================

def inbound_banks(count, thresholds, frame_length):
    """Split count inbound words into banks.

    thresholds(index) gives the threshold latched by bank index and
    frame_length(index) the length latched by frame index.
    """
    banks = []
    bank = None
    frame_left = 0
    frame_index = 0
    for _ in range(count):
        if frame_left == 0:
            frame_left = frame_length(frame_index)
            frame_index += 1
        if bank is None:
            bank = Bank(thresholds(len(banks)))
            banks.append(bank)
        bank.words += 1
        frame_left -= 1
        if bank.words == bank.threshold or frame_left == 0:
            bank.passed = True
            bank.reason = "threshold" if bank.words == bank.threshold else "frame end"
            bank = None
    return banks


def check_inbound(count, pops, first, second=None):
    """Check that every supplied word reaches a passed bank and is popped.

    The stream side may latch either settings value around an update, so a
    second value must keep the frame length, and the frames must end with
    the last word.
    """
    if pops != count:
        raise StreamError(f"{count} inbound words supplied but {pops} popped")
    if second is not None:
        if second.in_frame != first.in_frame or count % first.in_frame:
            raise StreamError("inbound frames must not change and must end with the last word")
    banks = inbound_banks(count, lambda index: first.in_threshold,
                          lambda index: first.in_frame)
    if banks and not banks[-1].passed:
        raise StreamError(f"last inbound bank of {banks[-1].words} words never passes")
    return banks
