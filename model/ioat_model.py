#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ioat_model.py : reference model of Slider-IOAT translation
# ----------------------------------------------------------------------------

import argparse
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


def walk(memory, registers, token, vaddr):
    """Walk the tables and return (status, frame, protect, acc, fetch_protect)."""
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
        entry = fetch(origin * 4096 + index * 8)
        if entry & 0x20 or entry & 0x400:
            raise WalkEnd(STATUS_TRANSLATION)
        page_origin = field(entry, 51, 11)
        segment_protect = field(entry, 9, 9)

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
        return end.status, 0, 0, 0, 0
    return STATUS_TRANSLATED, frame, protect, key_byte >> 4, (key_byte >> 3) & 1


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
# Self-test
# ============================================================================

def number(value):
    return int(value, 0) if isinstance(value, str) else value


def run_case(case):
    registers = {name: number(value) for name, value in case["registers"].items()}
    request = {name: number(value) for name, value in case["request"].items()}
    memory = Memory(case.get("memory"), case.get("errors"))
    response = translate(memory, registers, request)
    expected = case["expected"]
    misses = []
    if response["status"] != number(expected["status"]):
        misses.append("status %d, expected %d" % (response["status"], number(expected["status"])))
    if response["raddr"] != number(expected.get("raddr", 0)):
        misses.append("raddr %#x, expected %#x" % (response["raddr"], number(expected.get("raddr", 0))))
    if "rsp_par" in expected and response["par"] != number(expected["rsp_par"]):
        misses.append("response parity %#x, expected %#x" % (response["par"], number(expected["rsp_par"])))
    if "reads" in expected and memory.reads != [number(a) for a in expected["reads"]]:
        misses.append("reads %s, expected %s" % ([hex(a) for a in memory.reads], expected["reads"]))
    return misses


def self_test(path):
    with open(path) as handle:
        cases = json.load(handle)["cases"]
    failed = 0
    for case in cases:
        misses = run_case(case)
        if misses:
            failed += 1
            print("MISS %s: %s" % (case["name"], "; ".join(misses)))
        else:
            print("ok   %s" % case["name"])
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 1 if failed or not cases else 0


def main():
    parser = argparse.ArgumentParser(description="Slider-IOAT translation reference model")
    parser.add_argument("--self-test", action="store_true", help="run the directed cases")
    parser.add_argument("--cases", default=DEFAULT_CASES, help="case file for the self-test")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.cases)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
