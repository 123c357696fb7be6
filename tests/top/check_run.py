#!/usr/bin/env python3
# Top-level run checker

import argparse
import glob
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from robin_model import bch, encryption, frame, journal, page, playback, stream, stripe, xts  # noqa: E402

TICKS_PER_FRAME = 2016 / 149.85 * 10.0
FRAME_ORDER_LIMIT = 255
FRAME_BYTES = 2048

# Playback rate that a full-rate run must reach, by die timing corner, in MB/s of frames
PLAYBACK_TARGET = {0: 40.0, 1: 38.0, 2: 38.0}

# Rate below which the second release plays slower than release 1.0 did, from the run record Release runs of 1.0
RELEASE_FLOOR = {1: 27.11}

# Free codeword buffers that a full-rate run must keep, from Throughput and buffering, section Buffer pool
BUFFER_MARGIN = 78
RATE_TOLERANCE = 0.01
RATE_LOSS_ONLY = ("rate_pause", "rate_journal", "rate_hold_3600", "rate_hold_3950")

# Frames that a power fail can drop in the decryptor, one for each playback slot
PLAYBACK_SLOTS = 16

# Scenarios that read the register space after the key load, the one that must read all of it, and the core
# range that answers no access
SWEPT_SCENARIOS = ("encrypted", "encrypted_leak")
WHOLE_SWEEP = "encrypted"
UNANSWERED = range(0x0700, 0x1000)
STAGE_ADDRESSES = range(0x0600, 0x0644, 4)


class Checker:
    def __init__(self, out_dir):
        self.out_dir = out_dir
        self.errors = []
        self.notes = []
        self.facts = []
        self.pages = {}
        self.frames = {}
        self.first_unit = {}
        self.played = {}
        self.played_times = {}
        self.leads = {}
        self.gap_flags = {}
        self.request_sequences = {}
        self.sealed = {}
        self.unit_numbers = {}

    def error(self, message):
        if len(self.errors) < 40:
            print("check_run: ERROR %s" % message, flush=True)
        self.errors.append(message)

    def note(self, message):
        print("check_run: %s" % message, flush=True)

    # Inputs
    def read_facts(self):
        path = os.path.join(self.out_dir, "facts.txt")
        with open(path) as handle:
            self.facts = [line.split() for line in handle if line.strip()]
        self.recordings = [int(words[1]) for words in self.facts if words[0] == "recording"]
        self.bad = [(int(words[1]), int(words[2])) for words in self.facts if words[0] == "bad"]
        self.read_errors = {int(words[1]): int(words[2]) for words in self.facts if words[0] == "errors"}
        self.program_failures = [tuple(int(word) for word in words[1:4]) for words in self.facts if words[0] == "program_fail"]
        self.requests = [words for words in self.facts if words[0] == "played"]
        self.power_fail = any(words[0] == "power_fail_recording" for words in self.facts)
        self.reset_units = next((int(words[1]) for words in self.facts if words[0] == "flash_reset_units"), 0)
        self.power_fail_journal = next((tuple(int(word) for word in words[1:3]) for words in self.facts
                                        if words[0] == "power_fail_journal"), None)
        self.complete_last = any(words[0] == "complete_last" for words in self.facts)
        self.index_reloaded = any(words[0] == "index_reloaded" for words in self.facts)
        self.complete_all = any(words[0] == "complete_all" for words in self.facts)
        self.cut_frames = sum(int(words[1]) for words in self.facts if words[0] == "cut_frames")
        self.rate = next((words for words in self.facts if words[0] == "rate"), None)
        self.scenario = next((words[1] for words in self.facts if words[0] == "scenario"), "")
        self.rate_window = next((words for words in self.facts if words[0] == "rate_window"), None)
        self.slots = {words[1]: words for words in self.facts if words[0] == "slots"}
        self.buffers = {words[1]: words for words in self.facts if words[0] == "buffers"}
        self.rounds = [words for words in self.facts if words[0] == "rate_round"]

        # Keys, media number and key check values of an encrypted run
        keys = next((words for words in self.facts if words[0] == "keys"), None)
        self.keys = (bytes.fromhex(keys[1]), bytes.fromhex(keys[2])) if keys else None
        self.media_number = next((int(words[1], 16) for words in self.facts if words[0] == "media_number"), None)
        self.key_checks = [int(words[1], 16) for words in self.facts if words[0] == "key_check"]
        self.generations = {int(words[1]): int(words[2]) for words in self.facts if words[0] == "recording_generation"}
        self.encrypted_only = any(words[0] == "encrypted_only" for words in self.facts)
        self.cut_recordings = {(int(words[1]), int(words[3])) for words in self.facts if words[0] == "cut_recording"}
        self.decryption = {int(words[2]): (int(words[4]), int(words[6]))
                           for words in self.facts if words[0] == "decryption"}
        self.check_value = xts.check_value(*self.keys) if self.keys else None

        # Partial requests, a playback cut by the power fail, clock losses and held allocations
        self.played_ranges = {int(words[1]): (int(words[3]), int(words[5]))
                              for words in self.facts if words[0] == "played_range"}
        self.power_fail_requests = {int(words[1]): int(words[3])
                                    for words in self.facts if words[0] == "power_fail_playback"}
        self.power_fail_at = next((int(words[1]) for words in self.facts if words[0] == "power_fail_at"), None)
        self.clock_losses = {int(words[1]): int(words[3], 16) for words in self.facts if words[0] == "clock_loss"}
        self.clock_loss_buffers = next((words for words in self.facts if words[0] == "clock_loss_buffers"), None)
        self.hold_asked = next((int(words[1]) for words in self.facts if words[0] == "allocation_hold_asked"), None)
        self.holds = [(int(words[1]), int(words[3])) for words in self.facts if words[0] == "allocation_hold"]

    def read_dies(self):
        for path in sorted(glob.glob(os.path.join(self.out_dir, "die_*.txt"))):
            die = int(os.path.basename(path)[4:6])
            with open(path) as handle:
                block = page_index = None
                text = []
                for line in handle:
                    if line.startswith("page "):
                        if block is not None:
                            self.pages[(die, block, page_index)] = bytes.fromhex("".join(text))
                        _, block, page_index = line.split()
                        block, page_index = int(block), int(page_index)
                        text = []
                    else:
                        text.append(line.strip())
                if block is not None:
                    self.pages[(die, block, page_index)] = bytes.fromhex("".join(text))
        self.note("%d programmed pages on the dies" % len(self.pages))

    # Unit map with the scenario's bad and failed pairs
    def unit_map(self):
        bad = stripe.BadBlockTable(self.bad)
        defects = []
        gaps = []
        for die, block_pair, page_index in self.program_failures:
            local = page_index
            defects.append((die, block_pair, local + 1))
            gaps.append(stripe.die_unit(die, local))
        return stripe.UnitMap(bad, defects, gaps), gaps

    def local_unit(self, unit_map, die, block_pair, page_index):
        start = 0
        for pair in range(stripe.FIRST_DATA_BLOCK_PAIR, stripe.BLOCK_PAIRS):
            if unit_map.bad_blocks.is_bad(die, pair):
                continue
            capacity = unit_map.pair_capacity(die, pair, start)
            if pair == block_pair:
                return start + page_index if page_index < capacity else None
            start += capacity
        return None

    # Page images against the codec, the layout and the stripe map
    def check_pages(self):
        unit_map, gaps = self.unit_map()
        self.gap_units = set(gaps)
        pairs = {}
        for (die, block, page_index), image in self.pages.items():
            pairs.setdefault((die, block // 2, page_index), [None, None])[block % 2] = image
        for (die, block_pair, page_index), (plane0, plane1) in sorted(pairs.items()):
            if block_pair < stripe.FIRST_DATA_BLOCK_PAIR and plane0 is not None and plane1 is not None:
                self.check_journal(die, block_pair, page_index, plane0, plane1)

        # Units past the journal's last unit were cut short by the power fail
        last_unit = None
        if self.power_fail and getattr(self, "journals", []):
            entries = [entry for _, journal_page in self.journals for entry in journal_page.recordings
                       if entry.flags & journal.CLOSED_BY_POWER_FAIL]
            if entries:
                last_unit = max(entry.last_unit for entry in entries)
                self.note("power fail: journal closes the recording at unit %d" % last_unit)
        units = 0
        for (die, block_pair, page_index), (plane0, plane1) in sorted(pairs.items()):
            where = "die %d pair %d page %d" % (die, block_pair, page_index)
            if plane0 is None or plane1 is None:
                self.error("%s programmed on one plane only" % where)
                continue
            if block_pair < stripe.FIRST_DATA_BLOCK_PAIR:
                continue
            local = self.local_unit(unit_map, die, block_pair, page_index)
            if last_unit is not None and local is not None and stripe.die_unit(die, local) > last_unit:
                self.note("%s holds unit %d past the recording's end, not checked" % (where, stripe.die_unit(die, local)))
                continue
            data = bytearray()
            for index, codeword in enumerate(page.pages_codewords(plane0, plane1)):
                decoded, status, corrected = bch.decode(codeword)
                if status != bch.STATUS_OK:
                    self.error("%s codeword %d does not decode cleanly (%s)" % (where, index, status))
                data += decoded
            expected0, expected1 = page.unit_pages(page.unit_codewords(bytes(data)))
            if expected0 != plane0 or expected1 != plane1:
                self.error("%s image differs from the encoded page layout" % where)
            local = self.local_unit(unit_map, die, block_pair, page_index)
            if local is None:
                self.error("%s is outside the stripe map" % where)
                continue
            unit = stripe.die_unit(die, local)
            if unit in self.gap_units:
                continue
            units += 1
            for slot in range(frame.FRAMES_PER_UNIT):
                raw = bytes(data[slot * frame.FRAME_BYTES:(slot + 1) * frame.FRAME_BYTES])
                self.take_frame(raw, unit, slot, "flash " + where, on_flash=True)
        self.note("%d data units checked on flash" % units)

    def check_journal(self, die, block_pair, page_index, plane0, plane1):
        where = "journal die %d pair %d page %d" % (die, block_pair, page_index)
        if die not in stripe.JOURNAL_DIES or block_pair not in stripe.JOURNAL_BLOCK_PAIRS:
            self.error("%s: program in a reserved pair" % where)
            return
        data = bytearray()
        for codeword in page.pages_codewords(plane0, plane1):
            decoded, status, _ = bch.decode(codeword)
            if status != bch.STATUS_OK:
                self.error("%s codeword does not decode cleanly" % where)
            data += decoded
        try:
            entry = journal.parse(bytes(data))
        except ValueError as problem:
            self.error("%s: %s" % (where, problem))
            return
        if self.encrypted_only:
            if entry.holds_generation and entry.media_number != self.media_number:
                self.error("%s holds media number %08x, the run wrote %08x"
                           % (where, entry.media_number, self.media_number))
            for recording in entry.recordings:
                if not recording.flags & journal.ENCRYPTED:
                    self.error("%s: recording %d is not marked encrypted" % (where, recording.number))
                elif recording.check_value != self.check_value:
                    self.error("%s: recording %d has check value %08x, the model gives %08x"
                               % (where, recording.number, recording.check_value, self.check_value))
        self.journals = getattr(self, "journals", [])
        self.journals.append((die, entry))
        self.journal_places = getattr(self, "journal_places", {})
        self.journal_places[(die, block_pair, page_index)] = entry

    # Frames from flash or playback
    # A recording is named by its number and generation, because a load after a core reset can give the number again
    def take_frame(self, raw, unit, slot, source, on_flash=False):
        try:
            parsed = frame.parse(raw)
        except ValueError as problem:
            self.error("%s unit %d slot %d: %s" % (source, unit, slot, problem))
            return None
        if parsed.sequence % frame.FRAMES_PER_UNIT != slot:
            self.error("%s unit %d: frame %d in slot %d" % (source, unit, parsed.sequence, slot))
        generation = self.generations.get(parsed.recording, 0)
        if parsed.encrypted:
            if not on_flash:
                self.error("%s unit %d slot %d: frame sent encrypted" % (source, unit, slot))
                return None
            if not self.keys or self.media_number is None:
                self.error("%s unit %d slot %d: encrypted frame in a run without keys or media number"
                           % (source, unit, slot))
                return None

            # Keep the ciphertext for the model's, and take the clear frame for the framer and playback
            generation = parsed.generation
            number = encryption.unit_number(self.media_number, generation, parsed.recording, parsed.sequence)
            self.unit_numbers.setdefault(number, []).append("%s slot %d" % (source, slot))
            self.sealed[(parsed.recording, generation, parsed.sequence)] = (raw, unit)
            raw = encryption.decrypt_frame(raw, *self.keys, self.media_number)
            try:
                parsed = frame.parse(raw)
            except ValueError as problem:
                self.error("%s unit %d slot %d: no valid frame under the run's keys and media number (%s)"
                           % (source, unit, slot, problem))
                return None
        elif on_flash and self.encrypted_only:
            self.error("%s unit %d slot %d: frame %d of recording %d in clear on flash"
                       % (source, unit, slot, parsed.sequence, parsed.recording))
        ident = (parsed.recording, generation)
        first = unit - parsed.sequence // frame.FRAMES_PER_UNIT
        known = self.first_unit.setdefault(ident, first)
        if known != first:
            self.error("%s: recording %d frame %d in unit %d, expected unit %d"
                       % (source, parsed.recording, parsed.sequence, unit, known + parsed.sequence // 16))
        key = (parsed.recording, generation, parsed.sequence)
        if key in self.frames and self.frames[key] != raw:
            self.error("%s: recording %d frame %d differs between flash and playback" % (source, parsed.recording,
                                                                                      parsed.sequence))
        self.frames.setdefault(key, raw)
        return parsed

    # Datagrams seen by the RGMII peer
    def check_datagrams(self):
        path = os.path.join(self.out_dir, "datagrams.txt")
        lines = []
        if os.path.exists(path):
            with open(path) as handle:
                lines = [line.split() for line in handle if line.startswith("datagram ")]
        self.note("%d datagrams received" % len(lines))
        pending = None
        orphans = 0
        for words in lines:
            payload = bytes.fromhex(words[2])
            try:
                datagram = playback.parse_datagram(payload)
            except ValueError as problem:
                self.error("malformed datagram header %s (%s)" % (payload[:12].hex(), problem))
                continue
            unit, request = datagram.unit, datagram.request
            if datagram.kind != playback.TYPE_PLAYBACK:
                self.error("datagram of type %d" % datagram.kind)
                continue
            if datagram.half == 0:
                if pending is not None:
                    orphans += 1
                    self.note("first half of unit %d not followed by its second half" % pending.unit)
                pending = datagram
                continue
            if pending is None or pending.request != request or pending.unit != unit or \
                    pending.frame_index != datagram.frame_index:
                orphans += 1
                self.note("second half of unit %d request %d without its first half" % (unit, request))
                pending = None
                continue
            raw = pending.data + datagram.data
            uncorrectable = pending.uncorrectable or datagram.uncorrectable
            self.played.setdefault(request, []).append((unit, datagram.frame_index, raw, uncorrectable))
            self.played_times.setdefault(request, []).append(int(words[1]))
            pending = None
        if pending is not None:
            self.error("datagram stream ends in the middle of a frame")

        # A frame cut short on the wire leaves its other half alone
        if orphans > self.cut_frames:
            self.error("%d unpaired halves, but only %d frames were cut short" % (orphans, self.cut_frames))
        self.short_frames = orphans

    def check_played(self):
        for words in self.requests:
            number, request = int(words[1]), int(words[3])
            sent, uncorrectable_count, lost, skipped = (int(words[index]) for index in (5, 7, 9, 11))
            received = self.played.get(request, [])
            if len(received) != sent:
                if len(received) < sent and sent - len(received) <= self.cut_frames:
                    self.note("request %d: %d frames sent, %d received whole after frames were cut short"
                              % (request, sent, len(received)))
                else:
                    self.error("request %d: %d frames counted as sent, %d received" % (request, sent, len(received)))
            sequences = []
            seen = set()
            earliest_missing = self.played_ranges.get(request, (0, 0))[0]
            flagged = 0
            lead = 0
            for unit, slot, raw, uncorrectable in received:
                die = stripe.unit_die(unit)
                errors = self.read_errors.get(die, 0)
                if uncorrectable:
                    flagged += 1
                    if errors <= bch.T:
                        self.error("request %d unit %d frame %d flagged uncorrectable with %d errors per codeword"
                                   % (request, unit, slot, errors))
                    continue
                if errors > bch.T:
                    self.error("request %d unit %d frame %d not flagged with %d errors per codeword"
                               % (request, unit, slot, errors))
                parsed = self.take_frame(raw, unit, slot, "request %d" % request)
                if parsed is None:
                    continue
                if parsed.recording != number:
                    self.error("request %d returned a frame of recording %d" % (request, parsed.recording))
                sequences.append(parsed.sequence)
                seen.add(parsed.sequence)
                while earliest_missing in seen:
                    earliest_missing += 1
                if earliest_missing < max(sequences):
                    lead = max(lead, parsed.sequence - earliest_missing)
            if lead > FRAME_ORDER_LIMIT:
                self.error("request %d: a frame left %d frames ahead" % (request, lead))
            if len(set(sequences)) != len(sequences):
                self.error("request %d: a frame was sent twice" % request)
            self.note("request %d: %d frames, %d flagged uncorrectable, largest lead %d"
                      % (request, len(received), flagged, lead))
            self.leads[request] = lead
            if flagged and uncorrectable_count == 0:
                self.error("request %d: UNCORRECTABLE is 0 with %d frames flagged" % (request, flagged))
            self.request_frames = (number, sequences, skipped, lost)
            self.request_sequences[request] = (number, sequences)

    # Frames that the decryptor dropped for an uncorrectable codeword 0, and the counts it gave
    def check_decryption(self):
        for words in self.requests:
            number, request, sent = int(words[1]), int(words[3]), int(words[5])
            if request not in self.decryption:
                continue
            decrypted, dropped = self.decryption[request]
            generation = self.generations.get(number, 0)
            on_flash = {s: unit for (r, g, s), (_, unit) in self.sealed.items() if (r, g) == (number, generation)}
            if request in self.played_ranges:
                first, count = self.played_ranges[request]
                on_flash = {s: unit for s, unit in on_flash.items() if s >= first and (count == 0 or s < first + count)}
            unreadable = {s for s, unit in on_flash.items() if self.read_errors.get(stripe.unit_die(unit), 0) > bch.T}
            returned = set(self.request_sequences.get(request, (number, []))[1])
            self.note("request %d: %d frames of recording %d on flash, %d on unreadable dies, %d decrypted, %d dropped"
                      % (request, len(on_flash), number, len(unreadable), decrypted, dropped))
            if decrypted != sent:
                self.error("request %d: DECRYPTED_FRAMES counted %d, playback sent %d" % (request, decrypted, sent))

            # A power fail stops the decryptor, which drops the frames assembled in the slots, and the reads stop
            if request in self.power_fail_requests:
                if returned - set(on_flash):
                    self.error("request %d: %d frames sent that are not on flash"
                               % (request, len(returned - set(on_flash))))
                if dropped > PLAYBACK_SLOTS:
                    self.error("request %d: DECRYPTION_DROPPED counted %d at the power fail, more than the %d slots hold"
                               % (request, dropped, PLAYBACK_SLOTS))
                self.note("request %d: power fail in the playback, %d frames sent, %d dropped, %d not read"
                          % (request, len(returned), dropped, len(set(on_flash) - returned) - dropped))
                continue
            if dropped != len(unreadable):
                self.error("request %d: DECRYPTION_DROPPED counted %d, %d frames have an uncorrectable codeword 0"
                           % (request, dropped, len(unreadable)))
            if returned & unreadable:
                self.error("request %d: %d frames sent with an uncorrectable codeword 0"
                           % (request, len(returned & unreadable)))
            absent = sorted(set(on_flash) - unreadable - returned)
            if absent:
                self.error("request %d: %d readable frames of recording %d not returned (first %d)"
                           % (request, len(absent), number, absent[0]))

    # Every frame against the model framer
    def check_recordings(self):
        recordings = sorted({(number, self.generations.get(number, 0)) for number in self.recordings}
                            | {key[:2] for key in self.frames})
        for number, generation in recordings:
            frames = {s: raw for (r, g, s), raw in self.frames.items() if (r, g) == (number, generation)}
            if not frames:
                if not self.power_fail:
                    self.error("recording %d: no frame found on flash or in playback" % number)
                continue

            # A recording that a core reset cut has no end, and its units in flight at the reset can be missing. After a
            # power fail only the recordings that the journal closes by power fail lack an end, if it names any.
            cut = (number, generation) in self.cut_recordings
            closed_by_power_fail = {entry.number for _, page_entry in getattr(self, "journals", [])
                                    for entry in page_entry.recordings if entry.flags & journal.CLOSED_BY_POWER_FAIL}
            ended = not cut and not (self.power_fail and (number in closed_by_power_fail or not closed_by_power_fail))
            parsed = {s: frame.parse(raw) for s, raw in frames.items()}
            data_frames = [s for s in sorted(parsed) if parsed[s].payload]
            if not data_frames:
                self.error("recording %d has no data frame" % number)
                continue
            stamps = {s: parsed[s].timestamp for s in parsed}
            last = max(parsed)

            # Rebuild the recorded stream, filling missing frames from the position code
            data = bytearray()
            position = None
            for sequence in range(data_frames[-1] + 1):
                if sequence in parsed:
                    payload = parsed[sequence].payload
                    if position is None:
                        start = stream.word_position(int.from_bytes(payload[0:4], "big"))
                        data += stream.stream_bytes((start - 504 * sequence) & 0xFFFFFFFF, 504 * sequence)
                    data += payload
                    position = stream.word_position(int.from_bytes(data[-4:], "big")) + 1
                elif position is not None:
                    data += stream.stream_bytes(position, 504)
                    position += 504
            first_position, breaks = stream.check_stream(bytes(data))

            # Run the model framer, marking a gap at every break
            framer = frame.Framer(number, time_source=lambda s: stamps.get(s, 0))
            expected = []
            cursor = 0
            position = first_position
            for offset, expected_position, found_position in breaks:
                step = (found_position - expected_position) & 0xFFFFFFFF
                self.error("recording %d: stream breaks at byte %d (frame %d), %s %d words"
                           % (number, offset, offset // 2016, "skips" if step < 1 << 31 else "repeats",
                              step if step < 1 << 31 else (1 << 32) - step))
                expected += framer.push(stream.stream_bytes(position, (offset - cursor) // 4))
                framer.mark_gap()
                cursor = offset
                position = found_position
            expected += framer.push(stream.stream_bytes(position, (len(data) - cursor) // 4))
            expected += framer.close(pad=ended)
            if ended and last + 1 != len(expected):
                self.error("recording %d ends at frame %d, the model ends at %d" % (number, last, len(expected) - 1))
            wrong = 0
            sealed_frames = 0
            wrong_sealed = 0
            for s in sorted(parsed):
                if s >= len(expected):
                    self.error("recording %d frame %d beyond the model's end" % (number, s))
                    continue
                if expected[s].pack() != frames[s]:
                    wrong += 1
                    if wrong <= 5:
                        self.error("recording %d frame %d differs from the model (%s)"
                                   % (number, s, self.describe(expected[s], parsed[s])))
                sealed = self.sealed.get((number, generation, s))
                if sealed is not None:
                    sealed_frames += 1
                    model = encryption.encrypt_frame(expected[s].pack(), *self.keys, self.media_number, generation)
                    if model != sealed[0]:
                        wrong_sealed += 1
                        if wrong_sealed <= 5:
                            self.error("recording %d frame %d on flash differs from the model's ciphertext under "
                                       "generation %d" % (number, s, generation))
            for previous, current in zip(data_frames, data_frames[1:]):
                step = (stamps[current] - stamps[previous]) / (current - previous)
                if not 0.9 * TICKS_PER_FRAME <= step <= 1.1 * TICKS_PER_FRAME:
                    self.error("recording %d: time stamps %d and %d are %.1f ticks a frame apart"
                               % (number, previous, current, step))
                    break
            self.gap_flags[(number, generation)] = sum(1 for s in parsed if parsed[s].gap)
            if breaks or self.gap_flags[(number, generation)]:
                self.note("recording %d: %d stream breaks, %d frames with the gap flag"
                          % (number, len(breaks), self.gap_flags[(number, generation)]))

            # A recording closed by a clock loss ends at the last word received before it
            if number in self.clock_losses:
                received = stream.word_position(self.clock_losses[number])
                closed_at = stream.word_position(int.from_bytes(data[-4:], "big"))
                if closed_at != received:
                    short = (received - closed_at) & 0xFFFFFFFF
                    self.error("recording %d: closed at stream word %d, the last word received before the clock loss "
                               "is %d (%s %d words)" % (number, closed_at, received,
                                                        "short by" if short < 1 << 31 else "beyond it by",
                                                        short if short < 1 << 31 else (1 << 32) - short))
                else:
                    self.note("recording %d: closed at stream word %d, the last word received before the clock loss"
                              % (number, closed_at))
                if self.gap_flags[(number, generation)]:
                    self.error("recording %d: %d frames with the gap flag before the clock loss"
                               % (number, self.gap_flags[(number, generation)]))
            missing = [s for s in range(last + 1) if s not in parsed]
            self.note("recording %d: %d frames checked, %d wrong, %d missing, stream from word %d"
                      % (number, len(parsed), wrong, len(missing), first_position))
            if self.keys:
                self.note("recording %d generation %d: %d frames on flash against the model's ciphertext, %d wrong"
                          % (number, generation, sealed_frames, wrong_sealed))
            # A flash-only reset aborts the units on the bus and in the queues, so their frames may be missing
            lost_units = sorted({sequence // frame.FRAMES_PER_UNIT for sequence in missing})
            if missing and self.reset_units and len(lost_units) <= self.reset_units:
                self.note("recording %d: units %s lost to the flash reset, %d allowed"
                          % (number, lost_units, self.reset_units))
            elif missing and cut:
                self.note("recording %d generation %d: cut by the core reset, units %s not on flash"
                          % (number, generation, lost_units))
            elif missing and not self.gap_units:
                self.error("recording %d: frames %s missing" % (number, missing[:8]))

    # Key check value, data unit numbers and generations of an encrypted run
    def check_keys(self):
        if not self.keys:
            return
        for value in self.key_checks:
            if value != self.check_value:
                self.error("KEY_CHECK read %08x, the model gives %08x" % (value, self.check_value))
        if not self.key_checks:
            self.error("keys in the facts but no KEY_CHECK read")
        self.note("key check value %08x read %d times" % (self.check_value, len(self.key_checks)))

        # A number used twice on flash shows which blocks of the two frames are equal
        repeats = {number: places for number, places in self.unit_numbers.items() if len(places) > 1}
        for number, places in sorted(repeats.items())[:10]:
            self.error("data unit number %024x used by %d frames on flash: %s"
                       % (number, len(places), ", ".join(places)))
        self.note("%d data unit numbers on flash, %d used more than once" % (len(self.unit_numbers), len(repeats)))

        # Every generation used to encrypt must already be in a journal page under the same media number
        stored = {(entry.media_number, entry.generation) for _, entry in getattr(self, "journals", [])
                  if entry.holds_generation}
        used = sorted({generation for (_, generation, _) in self.sealed})
        for generation in used:
            if (self.media_number, generation) not in stored:
                self.error("frames encrypted under generation %d, which no journal page on flash holds" % generation)
        self.note("frames on flash encrypted under generations %s" % used)

    # Every readable address after the key load, searched for each key word in any byte rotation or order
    def check_secrecy(self):
        if self.scenario not in SWEPT_SCENARIOS:
            return
        path = os.path.join(self.out_dir, "registers.txt")
        if not self.keys:
            self.error("secrecy: no keys in the facts")
            return
        if not os.path.exists(path):
            self.error("secrecy: %s not written" % path)
            return
        sweep = next((words for words in self.facts if words[0] == "register_sweep"), None)
        if sweep is None:
            self.error("secrecy: the register sweep did not finish")
            return
        first, last = int(sweep[1], 16), int(sweep[2], 16)
        if self.scenario == WHOLE_SWEEP and (first, last) != (0, 0xFFFC):
            self.error("secrecy: %04Xh to %04Xh read, not the whole address space" % (first, last))
        forbidden = {}
        for key_index, key in enumerate(self.keys):
            for word_index in range(8):
                word = key[4 * word_index:4 * word_index + 4]
                for order, name in ((word, ""), (word[::-1], " byte-reversed")):
                    for shift in range(4):
                        value = int.from_bytes(order[shift:] + order[:shift], "big")
                        rotation = " rotated left by %d bits" % (8 * shift) if shift else ""
                        forbidden.setdefault(value, "word %d of K%d%s%s" % (word_index, key_index + 1, name, rotation))
        addresses = []
        dropped = 0
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 3:
                    self.error("secrecy: unparsed line %r" % line.strip())
                    continue
                address, status, data = (int(word, 16) for word in words)
                addresses.append(address)
                if status >> 4 != 0xA:
                    self.error("secrecy: status byte %02x at %04Xh" % (status, address))
                if not status & 1:
                    dropped += 1
                    if address not in UNANSWERED:
                        self.error("secrecy: read of %04Xh dropped twice" % address)
                    continue
                if data in forbidden:
                    self.error("secrecy: %04Xh reads %08x, %s" % (address, data, forbidden[data]))
                if address in STAGE_ADDRESSES and data:
                    self.error("secrecy: %04Xh reads %08x, a write-only key register must read zero" % (address, data))
        if sorted(addresses) != list(range(first, last + 1, 4)):
            self.error("secrecy: %d reads, not each address from %04Xh to %04Xh once" % (len(addresses), first, last))
        self.note("secrecy: %d addresses read, %d dropped, searched for %d key word forms"
                  % (len(addresses), dropped, len(forbidden)))

    def describe(self, expected, found):
        for name in ("recording", "sequence", "timestamp", "fill", "gap", "last"):
            if getattr(expected, name) != getattr(found, name):
                return "%s %s, model %s" % (name, getattr(found, name), getattr(expected, name))
        if len(expected.payload) != len(found.payload):
            return "length %d, model %d" % (len(found.payload), len(expected.payload))
        for index in range(0, len(expected.payload), 4):
            if expected.payload[index:index + 4] != found.payload[index:index + 4]:
                return "payload word %d" % (index // 4)
        return "padding"

    def check_scenario(self):
        if self.power_fail:
            copies = {die for die, _ in getattr(self, "journals", [])}
            if copies != set(stripe.JOURNAL_DIES):
                self.error("power fail: journal found on dies %s" % sorted(copies))
            # Earlier pages, such as a format's or a close journal's, come before the power-fail page
            newest = {}
            for die, entry in getattr(self, "journals", []):
                if die not in newest or entry.sequence > newest[die].sequence:
                    newest[die] = entry
            for die, entry in sorted(newest.items()):
                closed = [r for r in entry.recordings if r.flags & journal.CLOSED_BY_POWER_FAIL]
                if not closed:
                    self.error("power fail: newest journal page on die %d has no recording closed by power fail" % die)
        # A power fail with no recording open must still leave a new journal page, the newest, on both copies
        if self.power_fail_journal is not None:
            block_pair, page_index = self.power_fail_journal
            places = getattr(self, "journal_places", {})
            for die in stripe.JOURNAL_DIES:
                entry = places.get((die, block_pair, page_index))
                if entry is None:
                    self.error("power fail: no journal page on die %d pair %d page %d" % (die, block_pair, page_index))
                    continue
                # The load after the board reset writes the one later page, with the generation raised by one
                later = [other for (other_die, _, _), other in places.items()
                         if other_die == die and other.sequence > entry.sequence]
                reload_pages = [other for other in later if self.index_reloaded and other.holds_generation
                                and other.sequence == entry.sequence + 1 and other.generation == entry.generation + 1
                                and other.recordings == entry.recordings]
                if reload_pages and len(later) == 1:
                    self.note("power fail: journal sequence %d on die %d written by the load after the power fail, "
                              "generation %d" % (later[0].sequence, die, later[0].generation))
                    later = []
                newest = max([entry.sequence] + [other.sequence for other in later])
                if entry.sequence != newest:
                    self.error("power fail: journal on die %d pair %d page %d has sequence %d, not the newest %d"
                               % (die, block_pair, page_index, entry.sequence, newest))
                else:
                    self.note("power fail: journal sequence %d on die %d pair %d page %d"
                              % (entry.sequence, die, block_pair, page_index))
        if self.complete_last and self.requests:
            number, sequences, skipped, lost = self.request_frames
            known = [s for (r, g, s) in self.frames if (r, g) == (number, self.generations.get(number, 0))]
            if sorted(sequences) != sorted(known):
                absent = sorted(set(known) - set(sequences))
                self.error("final playback of recording %d is not complete, %d of %d frames absent (first %s)"
                           % (number, len(absent), len(known), absent[:1]))

        # Every request must return every frame of its recording that is on flash
        if self.complete_all:
            if not self.requests:
                self.error("no playback request to check for completeness")
            for request, (number, sequences) in sorted(self.request_sequences.items()):
                known = sorted(s for (r, g, s) in self.frames if (r, g) == (number, self.generations.get(number, 0)))
                if sorted(sequences) != known:
                    missing = sorted(set(known) - set(sequences))
                    self.error("request %d returned %d of the %d frames of recording %d (first missing %s)"
                               % (request, len(sequences), len(known), number, missing[:4]))
                else:
                    self.note("request %d returned all %d frames of recording %d" % (request, len(known), number))

    # Playback before a power fail, losses at a clock loss and the held allocations
    def check_full_rate_cases(self):
        for request, start in sorted(self.power_fail_requests.items()):
            if self.power_fail_at is None:
                self.error("request %d: power-fail playback without the time of the power fail" % request)
                continue
            times = [time for time in self.played_times.get(request, []) if start <= time <= self.power_fail_at]
            seconds = (self.power_fail_at - start) * 1e-12
            self.note("request %d: %d frames played in the %.3f ms before the power fail, %.2f MB/s of frames"
                      % (request, len(times), seconds * 1e3, len(times) * FRAME_BYTES / seconds / 1e6 if seconds else 0))
        if self.clock_losses:
            if self.clock_loss_buffers is None:
                self.error("clock loss: pool counters missing from the facts")
            else:
                lowest, dropped, gaps = (int(self.clock_loss_buffers[index]) for index in (2, 4, 6))
                self.note("clock loss: lowest free buffers %d, %d frames dropped, %d framer gaps" % (lowest, dropped, gaps))
                if lowest < BUFFER_MARGIN:
                    self.error("clock loss: %d free buffers, below the margin of %d" % (lowest, BUFFER_MARGIN))
                if dropped or gaps:
                    self.error("clock loss: the recording lost stream data")
        if self.hold_asked is not None:
            if not self.holds:
                self.error("allocation hold of %d cycles asked, but no allocation was held" % self.hold_asked)
            else:
                cycles = [waited for _, waited in self.holds]
                self.note("allocation hold: %d units granted %d to %d core cycles after the last word of the unit "
                          "before them" % (len(cycles), min(cycles), max(cycles)))
                if min(cycles) < self.hold_asked:
                    self.error("allocation hold: a unit granted after %d cycles, %d asked" % (min(cycles), self.hold_asked))

    # Full-rate run: playback rate in the recording window, slots and disorder
    def check_rate(self):
        if self.rate is None:
            return
        corner = int(self.rate[2])
        if self.rate_window is None or "playing" not in self.slots or "playing" not in self.buffers \
                or not self.requests:
            self.error("rate run: window, slot counts or playback request missing from the facts")
            return
        start, end = int(self.rate_window[1]), int(self.rate_window[2])
        request = int(self.requests[-1][3])
        times = self.played_times.get(request, [])
        target = PLAYBACK_TARGET[corner]

        # Rate over the whole window and from the end of its first stripe round on
        def rate_between(begin, finish):
            count = sum(1 for time in times if begin <= time <= finish)
            seconds = (finish - begin) * 1e-12
            return count, seconds, count * FRAME_BYTES / seconds / 1e6 if seconds > 0 else 0.0

        count, seconds, rate = rate_between(start, end)
        self.note("rate: corner %d, window %.3f ms, %d frames played, %.2f MB/s of frames"
                  % (corner, seconds * 1e3, count, rate))
        steady = rate
        if len(self.rounds) >= 3:
            count, seconds, steady = rate_between(int(self.rounds[0][2]), end)
            self.note("rate: after the first stripe round %.3f ms, %d frames played, %.2f MB/s of frames against %.1f"
                      % (seconds * 1e3, count, steady, target))
        else:
            self.note("rate: window shorter than three stripe rounds, whole window taken against %.1f" % target)
        for words in self.rounds:
            self.note("rate: round %s at %.3f ms, free slots %s, lowest %s, slot waits %s, framer gaps %s, frames played %s"
                      % (words[1], int(words[2]) * 1e-9, words[4], words[6], words[8], words[12], words[14]))

        # Slots, overflow and disorder
        lowest_alone = int(self.slots["alone"][3]) if "alone" in self.slots else -1
        lowest_playing = int(self.slots["playing"][3])
        flagged = sum(self.gap_flags.values())
        dropped = int(self.slots["playing"][7])
        gaps = int(self.slots["playing"][9])
        self.note("rate: lowest free slots %d recording alone, %d with playback, %s slot waits"
                  % (lowest_alone, lowest_playing, self.slots["playing"][5]))
        self.note("rate: %d frames with the gap flag, %d frames dropped, %d framer gaps"
                  % (flagged, dropped, gaps))
        self.note("rate: largest lead %d against %d" % (self.leads.get(request, -1), FRAME_ORDER_LIMIT))
        # A PAUSE or a journal page stops or slows the playback on purpose, so those runs are judged on loss only
        if self.scenario in RATE_LOSS_ONLY:
            self.note("rate: %s is judged on loss and margin only, its playback rate is not a bar" % self.scenario)
        elif steady < target * (1.0 - RATE_TOLERANCE):
            self.error("rate: playback reached %.2f MB/s, below %.1f MB/s" % (steady, target))
        if self.scenario not in RATE_LOSS_ONLY and corner in RELEASE_FLOOR and steady < RELEASE_FLOOR[corner]:
            self.error("rate: playback reached %.2f MB/s, below the %.2f MB/s of release 1.0"
                       % (steady, RELEASE_FLOOR[corner]))
        if flagged or dropped or gaps:
            self.error("rate: the recording lost stream data")

        # Buffer margin and stale returns
        for phase in ("alone", "playing"):
            if phase not in self.buffers:
                continue
            words = self.buffers[phase]
            lowest, stale = int(words[3]), int(words[7])
            self.note("rate: lowest free buffers %d %s, %s buffer waits, %d stale returns"
                      % (lowest, "recording alone" if phase == "alone" else "with playback", words[5], stale))
            if lowest < BUFFER_MARGIN:
                self.error("rate: %d free buffers %s, below the margin of %d"
                           % (lowest, "recording alone" if phase == "alone" else "with playback", BUFFER_MARGIN))
            if stale:
                self.error("rate: %d stale buffer returns" % stale)

    def run(self):
        self.read_facts()
        self.read_dies()
        self.check_pages()
        self.check_datagrams()
        self.check_played()
        self.check_decryption()
        self.check_recordings()
        self.check_keys()
        self.check_secrecy()
        self.check_scenario()
        self.check_full_rate_cases()
        self.check_rate()
        if self.errors:
            print("check_run: FAIL with %d errors" % len(self.errors))
            return 1
        print("check_run: PASS")
        return 0


def main():
    parser = argparse.ArgumentParser(description="Check a top-level run against the reference model")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    return Checker(arguments.out_dir).run()


if __name__ == "__main__":
    sys.exit(main())
