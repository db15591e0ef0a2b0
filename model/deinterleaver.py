import numpy as np

COLUMNS = 24
Z = 48
CODEWORD_LLRS = COLUMNS * Z
PAGE_LLRS = 384
PAGE_WORDS = 24
WORD_LLRS = 16
POOL_PAGES = 64
BANKS = 3
DROP_LIMIT = 127


# ---------------------------------------------------------------- INTERLEAVER ORDER

def stream_index(bit):
    """Stream position t of codeword bit p = 48 b + j."""
    return 24 * (bit % Z) + bit // Z


def interleave(codeword):
    """Codeword order to stream order."""
    codeword = np.asarray(codeword)
    stream = np.empty_like(codeword)
    stream[stream_index(np.arange(CODEWORD_LLRS))] = codeword
    return stream


def deinterleave(stream):
    """Stream order to codeword order."""
    return np.asarray(stream)[stream_index(np.arange(CODEWORD_LLRS))]


# ---------------------------------------------------------------- POOL LAYOUT

def pool_location(pages, t):
    """(bank, row, nibble) of stream LLR t of a codeword held in the three pages."""
    address = pages[t // PAGE_LLRS] * PAGE_WORDS + (t % PAGE_LLRS) // WORD_LLRS
    return address % BANKS, address // BANKS, t % WORD_LLRS


def load_words(stream):
    """The 72 codeword-relative 64-bit words (ld_word 0..71) of a complete codeword."""
    words = []
    for word in range(CODEWORD_LLRS // WORD_LLRS):
        value = 0
        for nibble in range(WORD_LLRS):
            value |= (int(stream[word * WORD_LLRS + nibble]) & 0xF) << (4 * nibble)
        words.append(value)
    return words


class PagePool:
    """Free list of the 64 pages, lowest free number first."""

    def __init__(self):
        self.free = set(range(POOL_PAGES))

    def take(self):
        if not self.free:
            return None
        page = min(self.free)
        self.free.remove(page)
        return page

    def release(self, pages):
        self.free.update(pages)


# ---------------------------------------------------------------- CODEWORD ASSEMBLY

class CodewordWriter:
    """Per-channel writer side: sequence numbers, drops and the LLRs of the open codeword.

    Pages are only tracked when a pool is given; the system model runs without
    one and so assumes that a page is always free.
    """

    def __init__(self, pool=None):
        self.pool = pool
        self.sequence = 0
        self.drops = 0
        self.open = None

    def write(self, llrs, settings):
        """Adds the LLRs of one symbol; returns the finished codeword or None."""
        for llr in llrs:
            if self.open is None:
                self.open = {"sequence": self.sequence, "llrs": [], "pages": [], "settings": settings, "lost": False}
                self.sequence = (self.sequence + 1) & 0xFF
            codeword = self.open
            if codeword["lost"]:
                continue
            if len(codeword["llrs"]) % PAGE_LLRS == 0 and self.pool is not None:
                page = self.pool.take()
                if page is None:
                    self._drop_open(keep_open=True)
                    continue
                codeword["pages"].append(page)
            codeword["llrs"].append(int(llr))
        if self.open is not None and not self.open["lost"] and len(self.open["llrs"]) == CODEWORD_LLRS:
            finished = self.open
            finished["drops"] = self.drops
            self.drops = 0
            self.open = None
            return finished
        return None

    def end_frame(self):
        """End of a frame whose codeword was dropped for lack of pages."""
        if self.open is not None and self.open["lost"]:
            self.open = None

    def lose_frame(self):
        """The frame in progress is lost; drops its partial codeword, if any."""
        if self.open is not None:
            self._drop_open(keep_open=False)

    def _drop_open(self, keep_open):
        codeword = self.open
        if self.pool is not None:
            self.pool.release(codeword["pages"])
        if not codeword["lost"]:
            self.drops = min(self.drops + 1, DROP_LIMIT)
        codeword["lost"] = True
        codeword["pages"] = []
        if not keep_open:
            self.open = None
