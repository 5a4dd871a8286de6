#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ioat_model.py : reference model of Slider-IOAT translation
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import sys

# ============================================================================
# Constants
# ============================================================================

EMPTY_WORD = 0x2020_2020_2020_2020

STATUS_TRANSLATED = 0
STATUS_TRANSLATION = 1
STATUS_LENGTH = 2
STATUS_ADDRESSING = 3
STATUS_MEMORY_PARITY = 4
STATUS_PAGE_PROTECTION = 5
STATUS_KEY_PROTECTION = 6
STATUS_REQUEST_PARITY = 7
STATUS_CACHE_ERROR = 8
STATUS_DISABLED = 9

DEFAULT_CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                             "translation_cases.json")


# ============================================================================
# Parity
# ============================================================================

def odd_parity(byte):
    return 1 - (bin(byte & 0xFF).count("1") & 1)


def byte_parities(value, count):
    return sum(odd_parity(value >> (8 * i)) << i for i in range(count))


def request_parity(vaddr, subch, key, access, token, tag):
    parity = byte_parities(vaddr, 8)
    parity |= byte_parities(subch, 2) << 8
    parity |= byte_parities(token, 2) << 10
    parity |= odd_parity(tag) << 12
    parity |= odd_parity(((access & 3) << 4) | (key & 0xF)) << 13
    return parity


def response_parity(raddr, tag, status):
    return byte_parities(raddr, 8) | (odd_parity(tag) << 8) | (odd_parity(status & 0xF) << 9)


# ============================================================================
# Memory
# ============================================================================

class Memory:
    """Sparse real storage of 8-byte words, with read errors to inject."""

    def __init__(self, words=None, errors=None):
        self.words = {}
        for address, value in (words or {}).items():
            self.words[int(address, 0) if isinstance(address, str) else address] = \
                int(value, 0) if isinstance(value, str) else value
        self.errors = {}
        for address, kind in (errors or {}).items():
            self.errors[int(address, 0) if isinstance(address, str) else address] = kind
        self.reads = []

    def read(self, address):
        word_address = address & ~7
        self.reads.append(word_address)
        return self.words.get(word_address, EMPTY_WORD), self.errors.get(word_address)


class WalkEnd(Exception):
    def __init__(self, status):
        super().__init__(status)
        self.status = status


# ============================================================================
# Translation
# ============================================================================

def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def region_index(vaddr, level):
    return field(vaddr, {3: 63, 2: 52, 1: 41}[level], {3: 53, 2: 42, 1: 31}[level])


Translation = collections.namedtuple("Translation",
                                     "status frame protect acc fetch_protect large")


def walk_exception(status):
    return Translation(status, 0, 0, 0, 0, False)


def walk(memory, registers, token, vaddr):
    """Walk the tables and return (status, frame, protect, acc, fetch_protect)."""
    result = walk_tables(memory, registers, token, vaddr)
    return result.status, result.frame, result.protect, result.acc, result.fetch_protect


def walk_tables(memory, registers, token, vaddr, large_frames=False, caches=None):
    """Walk from the walk caches, if given, and return a Translation."""
    limit = registers["limit"]

    def fetch(address):
        if field(address, 51, 12) > limit:
            raise WalkEnd(STATUS_ADDRESSING)
        value, error = memory.read(address)
        if error == "parity":
            raise WalkEnd(STATUS_MEMORY_PARITY)
        if error == "slverr":
            raise WalkEnd(STATUS_ADDRESSING)
        return value

    try:
        segment_start = caches.find_segment(token, vaddr) if caches else None
        region_start = caches.find_region(token, vaddr) if caches and not segment_start else None

        if segment_start:
            page_origin, segment_protect = segment_start
        else:
            if region_start:
                origin, length = region_start
                index = field(vaddr, 30, 20)
                if index >> 9 > length:
                    raise WalkEnd(STATUS_LENGTH)
            else:
                asce = fetch(registers["asto"] * 4096 + token * 8)
                if asce & 0x20:
                    raise WalkEnd(STATUS_TRANSLATION)
                designation = field(asce, 3, 2)
                length = field(asce, 1, 0)
                origin = field(asce, 51, 12)
                top_bit = {3: 64, 2: 53, 1: 42, 0: 31}[designation]
                if vaddr >> top_bit:
                    raise WalkEnd(STATUS_TRANSLATION)

                for level in range(designation, 0, -1):
                    index = region_index(vaddr, level)
                    if index >> 9 > length:
                        raise WalkEnd(STATUS_LENGTH)
                    entry = fetch(origin * 4096 + index * 8)
                    if entry & 0x20:
                        raise WalkEnd(STATUS_TRANSLATION)
                    origin = field(entry, 51, 12)
                    length = field(entry, 1, 0)

                index = field(vaddr, 30, 20)
                if index >> 9 > length:
                    raise WalkEnd(STATUS_LENGTH)
                if caches:
                    caches.write_region(token, vaddr, origin, length)

            entry = fetch(origin * 4096 + index * 8)
            if entry & 0x20:
                raise WalkEnd(STATUS_TRANSLATION)

            # Large frame: no page entry and no key byte
            if entry & 0x400:
                if not large_frames:
                    raise WalkEnd(STATUS_TRANSLATION)
                frame_high = field(entry, 51, 20)
                if (frame_high << 8) | 0xFF > limit:
                    raise WalkEnd(STATUS_ADDRESSING)
                return Translation(STATUS_TRANSLATED, (frame_high << 8) | field(vaddr, 19, 12),
                                   field(entry, 9, 9), field(entry, 19, 16), field(entry, 15, 15),
                                   True)

            page_origin = field(entry, 51, 11)
            segment_protect = field(entry, 9, 9)
            if caches:
                caches.write_segment(token, vaddr, page_origin, segment_protect)

        entry = fetch(page_origin * 2048 + field(vaddr, 19, 12) * 8)
        if entry & 0x20:
            raise WalkEnd(STATUS_TRANSLATION)
        frame = field(entry, 51, 12)
        protect = field(entry, 9, 9) | segment_protect
        if frame > limit:
            raise WalkEnd(STATUS_ADDRESSING)

        key_address = registers["skto"] * 4096 + frame
        word = fetch(key_address)
        key_byte = field(word, 8 * (key_address & 7) + 7, 8 * (key_address & 7))
    except WalkEnd as end:
        return walk_exception(end.status)
    return Translation(STATUS_TRANSLATED, frame, protect, key_byte >> 4, (key_byte >> 3) & 1, False)


def protection(protect, acc, fetch_protect, key, access):
    if access & 2:
        return STATUS_TRANSLATED
    store = access & 1
    if store and protect:
        return STATUS_PAGE_PROTECTION
    if key != 0 and key != acc and (store or fetch_protect):
        return STATUS_KEY_PROTECTION
    return STATUS_TRANSLATED


def translate(memory, registers, request):
    """Return the response (status, raddr, tag, parity) to one request."""
    vaddr = request["vaddr"]
    tag = request.get("tag", 0)
    parity = request.get("par")
    if parity is None:
        parity = request_parity(vaddr, request["subch"], request["key"], request["access"],
                                request["token"], tag) ^ request.get("par_flip", 0)
    expected_parity = request_parity(vaddr, request["subch"], request["key"], request["access"],
                                     request["token"], tag)
    raddr = 0
    if parity != expected_parity:
        status = STATUS_REQUEST_PARITY
    elif not registers["control"] & 1:
        status = STATUS_DISABLED
    else:
        status, frame, protect, acc, fetch_protect = walk(memory, registers, request["token"], vaddr)
        if status == STATUS_TRANSLATED:
            status = protection(protect, acc, fetch_protect, request["key"], request["access"])
        if status == STATUS_TRANSLATED:
            raddr = (frame << 12) | (vaddr & 0xFFF)
    return {"status": status, "raddr": raddr, "tag": tag,
            "par": response_parity(raddr, tag, status)}


# ============================================================================
# Entry words
# ============================================================================

# Translation-cache word: the layout of a TLB way
TLB_WAYS = 8
TLB_SETS = 256
TLB_INVALID = 0b11 << 123

# Large-frame entry: the layout of the final revision's array
LARGE_ENTRIES = 8
LARGE_INVALID = 0b11 << 115


def parity_bit(value, high, low):
    return 1 - (bin(field(value, high, low)).count("1") & 1)


def tlb_word(token, subch, vaddr, frame, acc, fetch_protect, protect):
    word = 1 | (token << 1) | (field(vaddr, 63, 20) << 17) | (subch << 61) | (frame << 77)
    word |= (acc << 117) | (fetch_protect << 121) | (protect << 122)
    return word | (parity_bit(word, 61, 0) << 123) | (parity_bit(word, 122, 62) << 124)


def tlb_parity_good(word):
    return parity_bit(word, 61, 0) == field(word, 123, 123) and \
        parity_bit(word, 122, 62) == field(word, 124, 124)


def large_word(token, subch, vaddr, frame_high, acc, fetch_protect, protect):
    word = 1 | (token << 1) | (field(vaddr, 63, 20) << 17) | (subch << 61) | (frame_high << 77)
    word |= (acc << 109) | (fetch_protect << 113) | (protect << 114)
    return word | (parity_bit(word, 76, 0) << 115) | (parity_bit(word, 114, 77) << 116)


def large_parity_good(word):
    return parity_bit(word, 76, 0) == field(word, 115, 115) and \
        parity_bit(word, 114, 77) == field(word, 116, 116)


def large_fields(word):
    return {"valid": field(word, 0, 0), "token": field(word, 16, 1), "segment": field(word, 60, 17),
            "subch": field(word, 76, 61), "frame": field(word, 108, 77), "acc": field(word, 112, 109),
            "fetch_protect": field(word, 113, 113), "protect": field(word, 114, 114),
            "parity_good": int(large_parity_good(word))}


# ============================================================================
# Walk caches
# ============================================================================

class WalkCaches:
    """Region and segment caches, direct mapped, 256 entries each."""

    def __init__(self):
        self.region = {}
        self.segment = {}

    @staticmethod
    def region_slot(token, vaddr):
        return field(vaddr, 38, 31) ^ (token & 0xFF)

    @staticmethod
    def segment_slot(token, vaddr):
        return field(vaddr, 27, 20) ^ (token & 0xFF)

    def find_region(self, token, vaddr):
        entry = self.region.get(self.region_slot(token, vaddr))
        if entry and entry[0] == token and entry[1] == field(vaddr, 63, 31):
            return entry[2], entry[3]
        return None

    def find_segment(self, token, vaddr):
        entry = self.segment.get(self.segment_slot(token, vaddr))
        if entry and entry[0] == token and entry[1] == field(vaddr, 63, 20):
            return entry[2], entry[3]
        return None

    def write_region(self, token, vaddr, origin, length):
        self.region[self.region_slot(token, vaddr)] = (token, field(vaddr, 63, 31), origin, length)

    def write_segment(self, token, vaddr, page_origin, protect):
        self.segment[self.segment_slot(token, vaddr)] = (token, field(vaddr, 63, 20), page_origin,
                                                         protect)

    def purge(self, token=None):
        for table in (self.region, self.segment):
            for slot in [s for s, entry in table.items() if token is None or entry[0] == token]:
                del table[slot]


# ============================================================================
# Translator with caches
# ============================================================================

PURGE_SUBCHANNEL = 0
PURGE_ADDRESS_SPACE = 1
PURGE_REAL_FRAME = 2
PURGE_ALL = 3

ERROR_PURGE_PARITY = 1 << 1
ERROR_ENTRY_PARITY = 1 << 4
ERROR_MULTIPLE_HIT = 1 << 6


class Translator:
    """The block's translation cache, large-frame array and walk caches, one
    request at a time or in groups whose lookups all come before any walk."""

    def __init__(self, memory, registers, revision="final"):
        self.memory = memory
        self.registers = dict(registers)
        self.large_frames = revision == "final"
        self.ways = [[TLB_INVALID] * TLB_WAYS for _ in range(TLB_SETS)]
        self.way_counter = 0
        self.entries = [LARGE_INVALID] * LARGE_ENTRIES
        self.entry_counter = 0
        self.caches = WalkCaches()
        self.error_log = 0
        self.counts = {"hit": 0, "miss": 0, "walk": 0, "exception": 0}

    # Lookup of the ways and the array
    def lookup(self, request):
        vaddr = request["vaddr"]
        key = (request["token"], field(vaddr, 63, 20), request["subch"])
        hits = []
        free_way = None

        for way, word in enumerate(self.ways[field(vaddr, 19, 12)]):
            good = tlb_parity_good(word)
            if not good:
                self.error_log |= ERROR_ENTRY_PARITY
            if free_way is None and (not word & 1 or not good):
                free_way = way
            if word & 1 and good and (field(word, 16, 1), field(word, 60, 17), field(word, 76, 61)) == key:
                hits.append(Translation(STATUS_TRANSLATED, field(word, 116, 77), field(word, 122, 122),
                                        field(word, 120, 117), field(word, 121, 121), False))

        # Only a matching entry has its parity checked, and two matches are a
        # multiple hit whatever their parity.
        if self.large_frames:
            matches = [word for word in self.entries
                       if word & 1 and (field(word, 16, 1), field(word, 60, 17), field(word, 76, 61)) == key]
            if len(matches) == 1 and not large_parity_good(matches[0]):
                self.error_log |= ERROR_ENTRY_PARITY
                matches = []
            for word in matches:
                hits.append(Translation(STATUS_TRANSLATED,
                                        (field(word, 108, 77) << 8) | field(vaddr, 19, 12),
                                        field(word, 114, 114), field(word, 112, 109),
                                        field(word, 113, 113), True))
        return hits, free_way

    # Fills
    def fill_way(self, request, victim, result):
        vaddr = request["vaddr"]
        self.ways[field(vaddr, 19, 12)][victim] = tlb_word(
            request["token"], request["subch"], vaddr, result.frame, result.acc,
            result.fetch_protect, result.protect)

    def fill_entry(self, request, result):
        vaddr = request["vaddr"]
        word = large_word(request["token"], request["subch"], vaddr, result.frame >> 8, result.acc,
                          result.fetch_protect, result.protect)
        key = field(word, 76, 0) & ~1
        target = None
        for index, old in enumerate(self.entries):
            if old & 1 and field(old, 76, 0) & ~1 == key:
                target = index
                break
        if target is None:
            for index, old in enumerate(self.entries):
                if not old & 1:
                    target = index
                    break
        if target is None:
            target = self.entry_counter
            self.entry_counter = (self.entry_counter + 1) % LARGE_ENTRIES
        self.entries[target] = word
        return target

    # Response of a hit or a completion
    def respond(self, request, status, result=None):
        raddr = 0
        if status == STATUS_TRANSLATED and result is not None:
            status = protection(result.protect, result.acc, result.fetch_protect, request["key"],
                                request["access"])
            if status == STATUS_TRANSLATED:
                raddr = (result.frame << 12) | (request["vaddr"] & 0xFFF)
        if status != STATUS_TRANSLATED:
            self.counts["exception"] += 1
        tag = request.get("tag", 0)
        return {"status": status, "raddr": raddr, "tag": tag,
                "par": response_parity(raddr, tag, status), "reads": []}

    def translate(self, request):
        return self.translate_group([request])[0]

    def translate_group(self, requests):
        """Look every request up, then make the walks in order, then replay
        the requests that waited on a walk of their page."""
        responses = [None] * len(requests)
        pending = list(enumerate(requests))
        while pending:
            walks = []
            parked = []
            for index, request in pending:
                expected_parity = request_parity(request["vaddr"], request["subch"], request["key"],
                                                 request["access"], request["token"],
                                                 request.get("tag", 0))
                parity = request.get("par")
                if parity is None:
                    parity = expected_parity ^ request.get("par_flip", 0)
                if parity != expected_parity:
                    responses[index] = self.respond(request, STATUS_REQUEST_PARITY)
                    continue
                if not self.registers["control"] & 1:
                    responses[index] = self.respond(request, STATUS_DISABLED)
                    continue

                hits, free_way = self.lookup(request)
                if len(hits) > 1:
                    self.counts["hit"] += 1
                    self.error_log |= ERROR_MULTIPLE_HIT
                    responses[index] = self.respond(request, STATUS_CACHE_ERROR)
                    continue
                if hits:
                    self.counts["hit"] += 1
                    responses[index] = self.respond(request, STATUS_TRANSLATED, hits[0])
                    continue

                # Miss: wait on a walk of the same page, or start one
                self.counts["miss"] += 1
                page = (request["token"], request["subch"], request["vaddr"] >> 12)
                if any(walk_page == page for walk_page, _, _, _ in walks):
                    parked.append((index, request))
                    continue
                victim = self.way_counter if free_way is None else free_way
                self.way_counter = (self.way_counter + 1) % TLB_WAYS
                self.counts["walk"] += 1
                walks.append((page, index, request, victim))

            for _, index, request, victim in walks:
                first_read = len(self.memory.reads)
                result = walk_tables(self.memory, self.registers, request["token"], request["vaddr"],
                                     self.large_frames, self.caches)
                if result.status == STATUS_TRANSLATED:
                    if result.large:
                        self.fill_entry(request, result)
                    else:
                        self.fill_way(request, victim, result)
                responses[index] = self.respond(request, result.status, result)
                responses[index]["reads"] = self.memory.reads[first_read:]
            pending = parked
        return responses

    # Purge by sweep
    def purge(self, op, operand, parity_flip=0):
        if parity_flip:
            self.error_log |= ERROR_PURGE_PARITY
            return
        compare = {PURGE_SUBCHANNEL: lambda word: field(word, 76, 61) == operand & 0xFFFF,
                   PURGE_ADDRESS_SPACE: lambda word: field(word, 16, 1) == operand & 0xFFFF,
                   PURGE_ALL: lambda word: True}

        # A sweep read ignores a way's parity for the compare and logs it
        for ways in self.ways:
            for way, word in enumerate(ways):
                if not tlb_parity_good(word):
                    self.error_log |= ERROR_ENTRY_PARITY
                if op == PURGE_REAL_FRAME:
                    match = field(word, 116, 77) == operand
                else:
                    match = compare[op](word)
                if word & 1 and match:
                    ways[way] = TLB_INVALID

        if op == PURGE_ADDRESS_SPACE:
            self.caches.purge(operand & 0xFFFF)
        elif op == PURGE_ALL:
            self.caches.purge()

        if self.large_frames:
            for index, word in enumerate(self.entries):
                if op == PURGE_REAL_FRAME:
                    match = field(word, 108, 77) == operand >> 8
                else:
                    match = compare[op](word)
                if word & 1 and match:
                    self.entries[index] = LARGE_INVALID


# ============================================================================
# Self-test, base cases
# ============================================================================

def number(value):
    return int(value, 0) if isinstance(value, str) else value


def check_response(response, expected, reads):
    misses = []
    if response["status"] != number(expected["status"]):
        misses.append("status %d, expected %d" % (response["status"], number(expected["status"])))
    if response["raddr"] != number(expected.get("raddr", 0)):
        misses.append("raddr %#x, expected %#x" % (response["raddr"], number(expected.get("raddr", 0))))
    if "rsp_par" in expected and response["par"] != number(expected["rsp_par"]):
        misses.append("response parity %#x, expected %#x" % (response["par"], number(expected["rsp_par"])))
    if "reads" in expected and reads != [number(a) for a in expected["reads"]]:
        misses.append("reads %s, expected %s" % ([hex(a) for a in reads],
                                                 [hex(number(a)) for a in expected["reads"]]))
    return misses


def run_case(case, revision="base"):
    registers = {name: number(value) for name, value in case["registers"].items()}
    request = {name: number(value) for name, value in case["request"].items()}
    memory = Memory(case.get("memory"), case.get("errors"))
    if revision == "base":
        response = translate(memory, registers, request)
    else:
        response = Translator(memory, registers, revision).translate(request)
    expected = dict(case["expected"])
    if revision == "final":
        expected.update(FINAL_CHANGES.get(case["name"], {}))
    return check_response(response, expected, memory.reads)


# Base cases whose outcome differs in the final revision
FINAL_CHANGES = {
    "large_frame": {"status": 0, "raddr": 0x10bc123,
                    "reads": [0x100038, 0x1001048, 0x1004688, 0x1009678, 0x100c4d0]},
}


# ============================================================================
# Self-test, final revision cases
# ============================================================================

REGISTERS = {"control": 1, "asto": 0x100, "skto": 0x200, "limit": 0xFFFFF}

# Token 7 and token 9 share one segment table at 0x1000000 (DT 0, TL 3)
ASCE_7 = {0x100038: 0x1000003}
ASCE_9 = {0x100048: 0x1000003}

# Large-frame segment entries: frame 0xABC with ACC 3 and F, 0xABD and 0xABE
# with ACC 3
SEGMENT_123 = {0x1000918: 0xABC38400}
SEGMENT_124 = {0x1000920: 0xABD30400}
SEGMENT_120 = {0x1000900: 0xABE30400}


def ask(vaddr, subch=0x10, token=7, key=3, access=0, tag=0x5a):
    return {"vaddr": vaddr, "subch": subch, "token": token, "key": key, "access": access, "tag": tag}


def image(*parts):
    words = {}
    for part in parts:
        words.update(part)
    return words


def entry(**fields):
    fields.setdefault("valid", 1)
    fields.setdefault("parity_good", 1)
    return fields


FINAL_CASES = [
    {
        "name": "large_walk_stops_at_segment",
        "memory": image(ASCE_7, SEGMENT_123),
        "steps": [
            {"request": ask(0x12345678), "expect": {"status": 0, "raddr": 0xABC45678,
                                                     "reads": [0x100038, 0x1000918]}},
            {"request": ask(0x123FE010, access=1), "expect": {"status": 0, "raddr": 0xABCFE010,
                                                              "reads": []}},
            {"request": ask(0x12300000, key=5), "expect": {"status": 6, "reads": []}},
            {"request": ask(0x12300ABC, key=5, access=3), "expect": {"status": 0, "raddr": 0xABC00ABC}},
            {"check": {"counts": {"hit": 3, "miss": 1, "walk": 1, "exception": 1},
                       "entries": {0: entry(token=7, segment=0x123, subch=0x10, frame=0xABC, acc=3,
                                            fetch_protect=1, protect=0)},
                       "words": {0: 0x12_6000_0157_8002_0000_0000_0246_000F},
                       "valid_entries": 1, "tlb_valid": 0}},
            {"request": ask(0x12345678, subch=0x11), "expect": {"status": 0, "raddr": 0xABC45678,
                                                                "reads": [0x1000918]}},
            {"check": {"entries": {1: entry(subch=0x11, segment=0x123)}, "valid_entries": 2}},
        ],
    },
    {
        "name": "large_frame_beyond_limit",
        "registers": {"limit": 0xABC80},
        "memory": image(ASCE_7, SEGMENT_123),
        "steps": [
            {"request": ask(0x12345678), "expect": {"status": 3, "reads": [0x100038, 0x1000918]}},
            {"check": {"valid_entries": 0}},
            {"registers": {"limit": 0xABCFF}},
            {"request": ask(0x12345678), "expect": {"status": 0, "raddr": 0xABC45678,
                                                     "reads": [0x1000918]}},
            {"registers": {"limit": 0xABC80}},
            {"request": ask(0x12300000), "expect": {"status": 0, "raddr": 0xABC00000, "reads": []}},
        ],
    },
    {
        "name": "large_entry_invalid",
        "memory": image(ASCE_7, {0x1000918: 0xABC38420}),
        "steps": [
            {"request": ask(0x12345678), "expect": {"status": 1, "reads": [0x100038, 0x1000918]}},
            {"check": {"valid_entries": 0}},
        ],
    },
    {
        "name": "large_frame_protection",
        "memory": image(ASCE_7, {0x1000918: 0xABC30600}),
        "steps": [
            {"request": ask(0x12345678, key=0, access=1), "expect": {"status": 5}},
            {"request": ask(0x12345678), "expect": {"status": 0, "raddr": 0xABC45678, "reads": []}},
            {"request": ask(0x12345678, key=5), "expect": {"status": 0, "raddr": 0xABC45678}},
            {"request": ask(0x12345678, key=5, access=1), "expect": {"status": 5}},
            {"request": ask(0x12345678, key=5, access=3), "expect": {"status": 0, "raddr": 0xABC45678}},
            {"check": {"entries": {0: entry(acc=3, fetch_protect=0, protect=1)}}},
        ],
    },
    {
        "name": "large_fill_rewrite",
        "memory": image(ASCE_7, SEGMENT_123, SEGMENT_124),
        "steps": [
            {"requests": [ask(0x12345678, tag=1), ask(0x123FE010, tag=2)],
             "expect": [{"status": 0, "raddr": 0xABC45678}, {"status": 0, "raddr": 0xABCFE010}]},
            {"check": {"counts": {"hit": 0, "miss": 2, "walk": 2},
                       "entries": {0: entry(segment=0x123, frame=0xABC)}, "valid_entries": 1}},
            {"request": ask(0x12445678), "expect": {"status": 0, "raddr": 0xABD45678,
                                                     "reads": [0x1000920]}},
            {"check": {"entries": {1: entry(segment=0x124, frame=0xABD)}, "valid_entries": 2}},
            {"requests": [ask(0x12300010, subch=0x12, tag=3), ask(0x12300020, subch=0x12, tag=4)],
             "expect": [{"status": 0, "raddr": 0xABC00010}, {"status": 0, "raddr": 0xABC00020}]},
            {"check": {"counts": {"hit": 1, "miss": 5, "walk": 4},
                       "entries": {2: entry(segment=0x123, subch=0x12)}, "valid_entries": 3}},
        ],
    },
    {
        # The segment cache slot of 0x123 is taken over by 0x223, so the walk
        # after the table change reads the new segment entry.
        "name": "way_and_large_entry_hit",
        "memory": image(ASCE_7, {0x1000918: 0x2000000, 0x2000228: 0x55555000,
                                 0x1001118: 0x2001000, 0x2001228: 0x66666000}),
        "steps": [
            {"request": ask(0x12345678, key=0), "expect": {
                "status": 0, "raddr": 0x55555678, "reads": [0x100038, 0x1000918, 0x2000228, 0x255550]}},
            {"request": ask(0x22345000, key=0), "expect": {
                "status": 0, "raddr": 0x66666000, "reads": [0x1001118, 0x2001228, 0x266660]}},
            {"check": {"tlb_valid": 2, "valid_entries": 0}},
            {"write": {0x1000918: 0xABC38400}},
            {"request": ask(0x12346000, key=0), "expect": {"status": 0, "raddr": 0xABC46000,
                                                            "reads": [0x1000918]}},
            {"request": ask(0x12345678, key=0), "expect": {"status": 8, "reads": []}},
            {"check": {"error_log": 0x40, "counts": {"hit": 1, "miss": 3, "walk": 3, "exception": 1}}},
            {"purge": {"op": PURGE_ADDRESS_SPACE, "operand": 7}},
            {"check": {"tlb_valid": 0, "valid_entries": 0}},
            {"request": ask(0x12345678, key=0), "expect": {"status": 0, "raddr": 0xABC45678,
                                                            "reads": [0x100038, 0x1000918]}},
        ],
    },
    {
        # Bit 90 is a frame bit, bit 110 an ACC bit and bit 17 a segment bit
        "name": "large_entry_parity",
        "memory": image(ASCE_7, SEGMENT_123, SEGMENT_124),
        "steps": [
            {"request": ask(0x12345678), "expect": {"status": 0, "raddr": 0xABC45678}},
            {"request": ask(0x12445678), "expect": {"status": 0, "raddr": 0xABD45678}},
            {"flip": {"entry": 0, "bits": [90]}},
            {"check": {"entries": {0: entry(frame=0x2ABC, parity_good=0)}, "error_log": 0}},
            {"request": ask(0x12345678), "expect": {"status": 0, "raddr": 0xABC45678,
                                                     "reads": [0x1000918]}},
            {"check": {"error_log": 0x10, "counts": {"hit": 0, "miss": 3, "walk": 3},
                       "entries": {0: entry(segment=0x123, frame=0xABC)}, "valid_entries": 2}},
            {"purge": {"op": PURGE_REAL_FRAME, "operand": 0xABC00}},
            {"flip": {"entry": 1, "bits": [110]}},
            {"clear_error_log": 1},
            {"request": ask(0x12445678), "expect": {"status": 0, "raddr": 0xABD45678,
                                                     "reads": [0x1000920]}},
            {"check": {"entries": {0: entry(valid=0), 1: entry(segment=0x124, acc=3)},
                       "error_log": 0x10}},
            {"flip": {"entry": 1, "bits": [17]}},
            {"clear_error_log": 1},
            {"request": ask(0x12445678), "expect": {"status": 0, "raddr": 0xABD45678,
                                                     "reads": [0x1000920]}},
            {"check": {"entries": {0: entry(segment=0x124), 1: entry(segment=0x125, parity_good=0)},
                       "error_log": 0}},
            {"request": ask(0x12545678), "expect": {"status": 1, "reads": [0x1000928]}},
            {"check": {"entries": {1: entry(segment=0x125, parity_good=0)}, "error_log": 0x10}},
            {"clear_error_log": 1},
            {"purge": {"op": PURGE_SUBCHANNEL, "operand": 0x99}},
            {"check": {"entries": {1: entry(segment=0x125, parity_good=0)}, "valid_entries": 2}},
            {"purge": {"op": PURGE_SUBCHANNEL, "operand": 0x10}},
            {"check": {"valid_entries": 0, "error_log": 0}},
        ],
    },
    {
        # Bits 17 and 18 turn segment 0x120 into 0x123 with good parity
        "name": "two_large_entries_hit",
        "memory": image(ASCE_7, SEGMENT_123, SEGMENT_120),
        "steps": [
            {"request": ask(0x12345678), "expect": {"status": 0, "raddr": 0xABC45678}},
            {"request": ask(0x12045678), "expect": {"status": 0, "raddr": 0xABE45678,
                                                     "reads": [0x1000900]}},
            {"flip": {"entry": 1, "bits": [17, 18]}},
            {"check": {"entries": {1: entry(segment=0x123, frame=0xABE)}, "error_log": 0}},
            {"request": ask(0x12345678), "expect": {"status": 8, "reads": []}},
            {"check": {"error_log": 0x40}},
            {"flip": {"entry": 1, "bits": [90]}},
            {"request": ask(0x12345678), "expect": {"status": 8, "reads": []}},
            {"check": {"counts": {"walk": 2}}},
        ],
    },
    {
        "name": "large_entry_purges",
        "memory": image(ASCE_7, ASCE_9, SEGMENT_123, SEGMENT_124),
        "steps": [
            {"request": ask(0x12345678), "expect": {"status": 0, "raddr": 0xABC45678}},
            {"request": ask(0x12345678, subch=0x11), "expect": {"status": 0, "raddr": 0xABC45678}},
            {"request": ask(0x12445678, token=9), "expect": {"status": 0, "raddr": 0xABD45678,
                                                              "reads": [0x100048, 0x1000920]}},
            {"request": ask(0x12445678), "expect": {"status": 0, "raddr": 0xABD45678,
                                                     "reads": [0x1000920]}},
            {"purge": {"op": PURGE_ALL, "operand": 0, "parity_flip": 1}},
            {"check": {"error_log": 0x02, "valid_entries": 4}},
            {"purge": {"op": PURGE_REAL_FRAME, "operand": 0xABE00}},
            {"check": {"valid_entries": 4}},
            {"purge": {"op": PURGE_REAL_FRAME, "operand": 0xABC77}},
            {"check": {"entries": {0: entry(valid=0), 1: entry(valid=0), 2: entry(token=9),
                                   3: entry(token=7, segment=0x124)}}},
            {"request": ask(0x12345678), "expect": {"status": 0, "raddr": 0xABC45678,
                                                     "reads": [0x1000918]}},
            {"request": ask(0x12345678, subch=0x11), "expect": {"status": 0, "raddr": 0xABC45678}},
            {"purge": {"op": PURGE_SUBCHANNEL, "operand": 0x11}},
            {"check": {"entries": {0: entry(subch=0x10), 1: entry(valid=0)}, "valid_entries": 3}},
            {"purge": {"op": PURGE_ADDRESS_SPACE, "operand": 9}},
            {"check": {"entries": {2: entry(valid=0), 3: entry(token=7)}, "valid_entries": 2}},
            {"request": ask(0x12445000, token=9), "expect": {"status": 0, "raddr": 0xABD45000,
                                                              "reads": [0x100048, 0x1000920]}},
            {"check": {"entries": {1: entry(token=9, segment=0x124)}}},
            {"request": ask(0x12345000), "expect": {"status": 0, "raddr": 0xABC45000, "reads": []}},
            {"purge": {"op": PURGE_ALL, "operand": 0}},
            {"check": {"valid_entries": 0}},
            {"request": ask(0x12345678), "expect": {"status": 0, "raddr": 0xABC45678,
                                                     "reads": [0x100038, 0x1000918]}},
        ],
    },
    {
        # Segments 0x100 to 0x109 hold frames 0xA00 to 0xA09
        "name": "large_entry_replacement",
        "memory": image(ASCE_7, {0x1000800 + 8 * i: 0xA0030400 + (i << 20) for i in range(10)}),
        "steps": [
            {"request": ask(0x10000000 + (i << 20)), "expect": {"status": 0, "raddr": 0xA0000000 + (i << 20)}}
            for i in range(10)
        ] + [
            {"check": {"entries": dict([(0, entry(segment=0x108)), (1, entry(segment=0x109))] +
                                       [(i, entry(segment=0x100 + i)) for i in range(2, 8)])}},
            {"request": ask(0x10000000), "expect": {"status": 0, "raddr": 0xA0000000,
                                                     "reads": [0x1000800]}},
            {"check": {"entries": {2: entry(segment=0x100)}}},
            {"purge": {"op": PURGE_REAL_FRAME, "operand": 0xA0500}},
            {"request": ask(0x10100000), "expect": {"status": 0, "raddr": 0xA0100000}},
            {"request": ask(0x10200000), "expect": {"status": 0, "raddr": 0xA0200000}},
            {"check": {"entries": {3: entry(segment=0x102), 5: entry(segment=0x101)},
                       "counts": {"walk": 13}}},
        ],
    },
    {
        # A large-frame segment entry goes to no segment-cache entry, so the
        # walk after the change reads the segment entry again.
        "name": "large_walk_from_region_cache",
        "memory": {0x100038: 0x100000F, 0x212340: 0x2020002020202020, 0x1001048: 0x1004003,
                   0x1004688: 0x1008003, 0x1009678: 0x100C003, 0x100C4D0: 0x1010400,
                   0x10105E0: 0x12345000},
        "steps": [
            {"request": ask(0x4123456789ABC123, key=0), "expect": {
                "status": 0, "raddr": 0x10BC123,
                "reads": [0x100038, 0x1001048, 0x1004688, 0x1009678, 0x100C4D0]}},
            {"purge": {"op": PURGE_SUBCHANNEL, "operand": 0x10}},
            {"request": ask(0x4123456789A00000, key=0), "expect": {"status": 0, "raddr": 0x1000000,
                                                                    "reads": [0x100C4D0]}},
            {"write": {0x100C4D0: 0x1010000}},
            {"purge": {"op": PURGE_SUBCHANNEL, "operand": 0x10}},
            {"request": ask(0x4123456789ABC123, key=0), "expect": {
                "status": 0, "raddr": 0x12345123, "reads": [0x100C4D0, 0x10105E0, 0x212340]}},
        ],
    },
]


def check_state(translator, expected):
    misses = []
    for index, fields in expected.get("entries", {}).items():
        found = large_fields(translator.entries[index])
        for name, value in fields.items():
            if found[name] != value:
                misses.append("entry %d %s %#x, expected %#x" % (index, name, found[name], value))
    for index, word in expected.get("words", {}).items():
        if translator.entries[index] != word:
            misses.append("entry %d word %#x, expected %#x" % (index, translator.entries[index], word))
    if "valid_entries" in expected:
        count = sum(1 for word in translator.entries if word & 1)
        if count != expected["valid_entries"]:
            misses.append("%d valid entries, expected %d" % (count, expected["valid_entries"]))
    if "tlb_valid" in expected:
        count = sum(1 for ways in translator.ways for word in ways if word & 1)
        if count != expected["tlb_valid"]:
            misses.append("%d valid ways, expected %d" % (count, expected["tlb_valid"]))
    if "error_log" in expected and translator.error_log != expected["error_log"]:
        misses.append("error log %#x, expected %#x" % (translator.error_log, expected["error_log"]))
    for name, value in expected.get("counts", {}).items():
        if translator.counts[name] != value:
            misses.append("%s count %d, expected %d" % (name, translator.counts[name], value))
    return misses


def run_final_case(case):
    registers = dict(REGISTERS)
    registers.update(case.get("registers", {}))
    translator = Translator(Memory(case["memory"]), registers, "final")
    misses = []
    for step_number, step in enumerate(case["steps"], 1):
        found = []
        if "request" in step or "requests" in step:
            requests = step["requests"] if "requests" in step else [step["request"]]
            expects = step["expect"] if "requests" in step else [step["expect"]]
            for response, expected in zip(translator.translate_group(requests), expects):
                found.extend(check_response(response, expected, response["reads"]))
        elif "write" in step:
            translator.memory.words.update(step["write"])
        elif "registers" in step:
            translator.registers.update(step["registers"])
        elif "clear_error_log" in step:
            translator.error_log = 0
        elif "purge" in step:
            purge = step["purge"]
            translator.purge(purge["op"], purge["operand"], purge.get("parity_flip", 0))
        elif "flip" in step:
            for bit in step["flip"]["bits"]:
                translator.entries[step["flip"]["entry"]] ^= 1 << bit
        elif "check" in step:
            found = check_state(translator, step["check"])
        misses.extend("step %d: %s" % (step_number, miss) for miss in found)
    return misses


# ============================================================================
# Self-test driver
# ============================================================================

def self_test(path, revision="base"):
    with open(path) as handle:
        cases = [(case["name"], lambda case=case: run_case(case, revision))
                 for case in json.load(handle)["cases"]]
    if revision == "final":
        cases += [(case["name"], lambda case=case: run_final_case(case)) for case in FINAL_CASES]
    failed = 0
    for name, run in cases:
        misses = run()
        if misses:
            failed += 1
            print("MISS %s: %s" % (name, "; ".join(misses)))
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 1 if failed or not cases else 0


def main():
    parser = argparse.ArgumentParser(description="Slider-IOAT translation reference model")
    parser.add_argument("--self-test", action="store_true", help="run the directed cases")
    parser.add_argument("--cases", default=DEFAULT_CASES, help="case file for the self-test")
    parser.add_argument("--revision", choices=("base", "final"), default="base",
                        help="final adds large frames and runs their cases after the case file")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.cases, arguments.revision)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
