#!/usr/bin/env python3
"""Write the index testbench scenario and its expected results from the reference model."""

import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))

from robin_model import journal, stripe  # noqa: E402

# Media number written before the format of blank media, which holds generation 0 from then on
FORMAT_MEDIA = 0x5EED0001

OPEN_TIME = 0x000012345678
CLOSE_TIME = 0x0000ABCDEF01
FRAMES = 271744

FACTORY_BAD = [(0, 4), (0, 5), (3, 4), (3, 6), (7, 5), (7, 2047), (13, 4), (15, 9), (9, 0), (12, 3)]

# Allocation count at which each outcome is reported: (count, status, unit)
OUTCOMES = [
    (3000, "F", 2995),
    (9000, "X", 8990),
    (9500, "F", 9200),
    (12000, "F", 600),
    (12001, "F", 11990),
    (12001, "F", 11974),
]
TOTAL = 16 * 512 * 2 + 600
FAR_UNITS = [stripe.die_unit(5, 100000), stripe.die_unit(7, 2043 * 512 - 1), stripe.die_unit(7, 2043 * 512),
             stripe.die_unit(2, 2044 * 512 - 1), stripe.die_unit(2, 2044 * 512)]


# Values that tb_index_crypt drives, and the pages it expects or places on its stand-in
MEDIA_FIRST = 0x12345678
MEDIA_LATER = 0x00009009
MEDIA_OLD = 0x0A0A0A0A
CHECK_FIRST = 0x89ABCDEF
CHECK_HELD = 0x0C0FFEE0
OPEN_A, CLOSE_A = 0x000000010000, 0x000000020000
OPEN_B, CLOSE_B = 0x000000030000, 0x000000040000
ENCRYPTED_CLOSED = journal.CLOSED | journal.ENCRYPTED
MEDIA_BY_PAGE = [0x5D1C0A37, 0x927A5E6F, 0x3C6E9B14, 0x71F0A2C8, 0x0BE48D23]


def crypt_pages():
    recording_a = journal.Recording(0, ENCRYPTED_CLOSED, 0, 2, OPEN_A, CLOSE_A, 48, CHECK_FIRST)
    recording_b = journal.Recording(1, ENCRYPTED_CLOSED, 3, 3, OPEN_B, CLOSE_B, 16, CHECK_HELD)
    old_bad = [(2, 10), (5, 700)]
    older = journal.Journal(
        sequence=6, next_unit=20, next_recording=11,
        recordings=[journal.Recording(10, journal.CLOSED, 0, 19, OPEN_A, CLOSE_A, 320)],
        gaps=[7], bad_blocks=stripe.BadBlockTable(old_bad))
    newer = journal.Journal(
        sequence=7, next_unit=40, next_recording=12,
        recordings=[journal.Recording(10, journal.CLOSED, 0, 19, OPEN_A, CLOSE_A, 320),
                    journal.Recording(11, journal.CLOSED | journal.CLOSED_BY_CLOCK_LOSS, 20, 39, OPEN_B, CLOSE_B,
                                      320)],
        gaps=[7, 25], bad_blocks=stripe.BadBlockTable(old_bad))
    loaded = journal.Journal(
        sequence=8, next_unit=40, next_recording=12, recordings=list(newer.recordings), gaps=list(newer.gaps),
        bad_blocks=stripe.BadBlockTable(old_bad), holds_generation=True, generation=1)
    return {
        # Format of blank media under a new media number, and the encrypted recordings after it
        "format": journal.Journal(sequence=1, holds_generation=True, generation=0, media_number=MEDIA_FIRST),
        "close_a": journal.Journal(sequence=2, next_unit=3, next_recording=1, recordings=[recording_a],
                                   holds_generation=True, generation=0, encrypted=True, media_number=MEDIA_FIRST),
        "close_b": journal.Journal(sequence=3, next_unit=4, next_recording=2, recordings=[recording_a, recording_b],
                                   holds_generation=True, generation=0, encrypted=True, media_number=MEDIA_FIRST),
        "load": journal.Journal(sequence=4, next_unit=4, next_recording=2, recordings=[recording_a, recording_b],
                                holds_generation=True, generation=1, encrypted=True, media_number=MEDIA_FIRST),
        "bulk": journal.Journal(sequence=5, next_recording=2, holds_generation=True, generation=2, encrypted=True,
                                media_number=MEDIA_LATER),
        "format_clear": journal.Journal(sequence=1, holds_generation=True, generation=3, media_number=MEDIA_LATER),
        "marked": journal.Journal(sequence=2, holds_generation=True, generation=3, encrypted=True,
                                  media_number=MEDIA_LATER),

        # First-release pages, and the page that their load writes
        "first_older": older,
        "first_newer": newer,
        "first_loaded": loaded,

        # Format that restarts at generation 0 and stores media number 0
        "restart": journal.Journal(sequence=1, holds_generation=True, generation=0),

        # Pages one load and no load away from passing generation FFFFh
        "wrap_held": journal.Journal(sequence=20, next_recording=5, holds_generation=True, generation=0xFFFE,
                                     media_number=MEDIA_OLD),
        "wrap": journal.Journal(sequence=30, next_recording=5, holds_generation=True, generation=0xFFFF,
                                media_number=MEDIA_OLD),

        # Pages left by five bulk erases, each under a media number of its own, the newest one load away from
        # passing generation FFFFh
        **{"numbers_%d" % page: journal.Journal(sequence=41 + page, next_recording=5, holds_generation=True,
                                                generation=0xFFFA + page, media_number=media)
           for page, media in enumerate(MEDIA_BY_PAGE)},
    }



# Values that tb_index_tables drives, and the pages it places on its stand-in
TABLES_MEDIA = 0x7AB1E500
TABLES_FACTORY = [(11, 4), (8, 4), (7, 4), (14, 4), (2, 5), (9, 6)]
TABLES_DEFECT = (3, 4, 12)
TABLES_GAP = 9 * 16 + 3
TABLES_UNITS = 200
TABLES_OPEN, TABLES_CLOSE = 0x000000070000, 0x000000080000


def tables_pages():
    bad = stripe.BadBlockTable(TABLES_FACTORY)
    recording = journal.Recording(0, journal.CLOSED, 0, TABLES_UNITS - 1, TABLES_OPEN, TABLES_CLOSE,
                                  TABLES_UNITS * 16)
    recorded = dict(next_unit=TABLES_UNITS, next_recording=1, recordings=[recording],
                    grown_defects=[TABLES_DEFECT], gaps=[TABLES_GAP], holds_generation=True,
                    media_number=TABLES_MEDIA)
    return {
        # Format of media with factory-marked pairs, and a recording with one grown defect after it
        "format": journal.Journal(sequence=1, bad_blocks=bad, holds_generation=True, generation=0,
                                  media_number=TABLES_MEDIA),
        "recorded": journal.Journal(sequence=2, bad_blocks=stripe.BadBlockTable(TABLES_FACTORY), generation=0,
                                    **recorded),
        "wrap": journal.Journal(sequence=3, bad_blocks=stripe.BadBlockTable(TABLES_FACTORY), generation=0xFFFF,
                                **recorded),

        # Format of clean media, the newest page of a recording that a core reset cut
        "clean": journal.Journal(sequence=1, holds_generation=True, generation=0, media_number=TABLES_MEDIA),
    }


# Values that tb_index_blocks drives, and the pages it places on its stand-in
BLOCKS_MEDIA = 0x0B10C500
BLOCKS_UNITS = 32
BLOCKS_NEXT_UNIT = 256
BLOCKS_OPEN, BLOCKS_CLOSE = 0x0000000B0000, 0x0000000C0000


def blocks_pages():
    recording = journal.Recording(0, journal.CLOSED, 0, BLOCKS_UNITS - 1, BLOCKS_OPEN, BLOCKS_CLOSE,
                                  BLOCKS_UNITS * 16)
    recorded = dict(next_unit=BLOCKS_NEXT_UNIT, next_recording=1, recordings=[recording], holds_generation=True,
                    generation=0, media_number=BLOCKS_MEDIA)
    return {
        # Format of clean media, then three pages that list a recording in die-local units 0 and 1
        "used_0": journal.Journal(sequence=1, holds_generation=True, generation=0, media_number=BLOCKS_MEDIA),
        "used_1": journal.Journal(sequence=2, **recorded),
        "used_2": journal.Journal(sequence=3, **recorded),
        "used_3": journal.Journal(sequence=4, **recorded),

        # Page of the first release after its failed load of new media, with no factory mark in its tables
        "first_release": journal.Journal(sequence=1),
    }


def write_page(path, page):
    with open(path, "w") as handle:
        for offset in range(0, len(page), 4):
            handle.write("%08x\n" % int.from_bytes(page[offset:offset + 4], "big"))


# Pages 0 to 5 of the journal search cases of tb_index_blocks, each listing up to three recordings of 16 units
SEARCH_PAGES = 6
SEARCH_RECORDINGS = 3


def search_pages():
    pages = {}
    for page in range(SEARCH_PAGES):
        count = min(page + 1, SEARCH_RECORDINGS)
        recordings = [journal.Recording(number, journal.CLOSED, 16 * number, 16 * number + 15, BLOCKS_OPEN,
                                        BLOCKS_CLOSE, 256) for number in range(count)]
        pages["search_%d" % page] = journal.Journal(
            sequence=page + 1, next_unit=16 * count, next_recording=count, recordings=recordings,
            holds_generation=True, generation=0, media_number=BLOCKS_MEDIA)
    return pages


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    bad = stripe.BadBlockTable(FACTORY_BAD)
    cursor = stripe.WriteCursor(bad)
    gaps = []
    defects = []
    lines = []

    for die, pair in FACTORY_BAD:
        lines.append("B %d %d" % (die, pair))

    # Allocate and report outcomes in time order
    pending = list(OUTCOMES)
    for count in range(TOTAL):
        address = cursor.allocate()
        lines.append("A %d %d %d %d" % (address.unit, address.die, address.block_pair, address.page))
        while pending and pending[0][0] == count + 1:
            _, status, unit = pending.pop(0)
            if status == "F":
                defect = cursor.fail(unit)
                if defect:
                    defects.append(defect)
            else:
                cursor.gaps.append(unit)
            if unit not in gaps:
                gaps.append(unit)
            lines.append("%s %d" % (status, unit))
    lines.append("C")

    # Map every unit and a few far ones
    unit_map = cursor.unit_map()
    for unit in list(range(TOTAL)) + FAR_UNITS:
        address = unit_map.map(unit)
        lines.append("M %d %d %d %d %d %d" % (unit, address.die, address.block_pair, address.page,
                                             int(address.gap), int(address.beyond)))
    lines.append("L")

    # After bulk erase the grown defects are bad and everything else is empty
    erased = stripe.BadBlockTable(FACTORY_BAD + [(die, pair) for die, pair, _ in defects])
    erase_count = sum(1 for die in range(16) for pair in range(4, 2048) if not erased.is_bad(die, pair))
    lines.append("R %d" % erase_count)
    erased_map = stripe.UnitMap(erased)
    for unit in range(0, TOTAL, 5):
        address = erased_map.map(unit)
        lines.append("N %d %d %d %d %d %d" % (unit, address.die, address.block_pair, address.page,
                                             int(address.gap), int(address.beyond)))
    lines.append("Q")

    with open(os.path.join(out, "scenario.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Journal written after the recording closes on clock loss
    page = journal.build(journal.Journal(
        sequence=2, next_unit=TOTAL, next_recording=1,
        recordings=[journal.Recording(0, journal.CLOSED | journal.CLOSED_BY_CLOCK_LOSS, 0, TOTAL - 1,
                                      OPEN_TIME, CLOSE_TIME, FRAMES)],
        grown_defects=defects, gaps=gaps, bad_blocks=bad,
        holds_generation=True, generation=0, media_number=FORMAT_MEDIA))
    write_page(os.path.join(out, "journal.hex"), page)
    with open(os.path.join(out, "media.hex"), "w") as handle:
        handle.write("%08x\n" % FORMAT_MEDIA)

    for name, contents in crypt_pages().items():
        write_page(os.path.join(out, "crypt_%s.hex" % name), journal.build(contents))
    for name, contents in tables_pages().items():
        write_page(os.path.join(out, "tables_%s.hex" % name), journal.build(contents))
    for name, contents in blocks_pages().items():
        write_page(os.path.join(out, "blocks_%s.hex" % name), journal.build(contents))
    for name, contents in search_pages().items():
        write_page(os.path.join(out, "blocks_%s.hex" % name), journal.build(contents))

    print("scenario: %d allocations, %d outcomes, %d grown defects, %d gaps, %d erases after bulk erase"
          % (TOTAL, len(OUTCOMES), len(defects), len(gaps), erase_count))


if __name__ == "__main__":
    main()
