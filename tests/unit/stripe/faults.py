#!/usr/bin/env python3
# Planted faults for the striper and buffer pool checks

import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(os.environ.get("STRIPE_FAULT_BUILD", ROOT / "build/unit/stripe_faults"))
JOBS = int(os.environ.get("STRIPE_FAULT_JOBS", "2"))

# Each fault: name, the check that must fail, and (file, old text, new text) edits
FAULTS = [
    ("wrong_channel", "read_data",
     [("slot_pool.v", "if (mux_valid && mux_turn[c])", "if (mux_valid && select_turn[c])")]),
    ("fill_short", "fill_counts",
     [("slot_pool.v", "fill_target[7*s +: 7] <= fill_count;", "fill_target[7*s +: 7] <= fill_count - 7'd1;")]),
    ("list_stuck", "buffer_ownership",
     [("slot_pool.v", "list_read_pointer  <= list_read_next;", "list_read_pointer  <= list_read_pointer;")]),
    ("no_early_return", "early_return",
     [("slot_pool.v", "message_push          <= bank_valid && bank_last;", "message_push          <= 1'b0;")]),
    ("no_wait_count", "pool_dry",
     [("slot_pool.v", "buffer_wait <= buffer_short && !waiting;", "buffer_wait <= 1'b0;")]),
    ("lowest_sampled", "lowest_buffers",
     [("striper.v", "free_buffers < lowest_free_buffers", "free_buffers < lowest_free_buffers && reg_valid")]),
    ("release_skips_partial", "release_partial",
     [("slot_pool.v", "walk_end      <= pick_allocated;", "walk_end      <= pick_returned;")]),
    ("early_data_done", "ordering",
     [("tb_stripe.sv", "int       data_done_gap = 32;", "int       data_done_gap = -40;"),
      ("tb_stripe.sv", "free_countdown = 10 + $urandom_range(0, engine_slack);", "free_countdown = 0;")]),
    ("stale_uncounted", "stale",
     [("slot_pool.v", "return_stale <= 1'b1;", "return_stale <= 1'b0;")]),
    ("turn_uncounted", "read_turn",
     [("slot_pool.v", "turn_faults <= turn_faults + 16'd1;", "turn_faults <= turn_faults;")]),
    ("turn_held", "flash_reset",
     [("slot_pool.v", "if (rst_flash)\n            turn <= 8'd1;", "if (flash_hold)\n            turn <= 8'd1;")]),
    ("free_count_kept", "core_reset",
     [("slot_pool.v", "            free_buffers       <= BUFFERS[8:0];\n", "")]),
    ("lent_kept", "lent_slots",
     [("striper.v", "release_next = release_queue | aborted_held | (slot_release ? slot_lent_map : 16'h0000);",
       "release_next = release_queue | aborted_held;")]),
    ("fill_cleared_in_flash_reset", "flash_reset_fill",
     [("slot_pool.v", "if (rst_core) begin\n            fill_target", "if (rst_core || rst_flash) begin\n            fill_target")]),
    ("lent_fill_yields", "lend_while_filling",
     [("slot_pool.v", "else if (lent_fill_set && lent_fill_slot", "else if (lent_fill_set && !fill_set && lent_fill_slot")]),
    ("tag_never_marked", "tags",
     [("striper.v", "wire        claim_toggle   = tag_claim && !die_busy[tag_pick];",
       "wire        claim_toggle   = 1'b0;")]),
    ("claimed_slot_kept_free", "slot_claims",
     [("striper.v", "slot_free_map[free_pick] <= 1'b0;\n                            fill_set",
       "fill_set")]),
    ("words_refused_in_allocation", "held_allocation",
     [("striper.v", "(unit_state == U_ALLOC && !stop_held && !address_last)", "1'b0")]),
    ("held_frames_uncounted", "held_allocation",
     [("striper.v", "dropped_with_held      = frames_dropped + {27'd0, held_frames};", "dropped_with_held      = frames_dropped;"),
      ("striper.v", "dropped_with_held_next = frames_dropped + {27'd0, held_frames} + 32'd1;",
       "dropped_with_held_next = frames_dropped + 32'd1;")]),
    ("address_last_stale", "address_last",
     [("striper.v", "                address_last <= word_address == 13'd8190;\n                if (codeword_done)",
       "                if (codeword_done)")]),
]


def plant(name, edits):
    folder = BUILD / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    (folder / "tb").mkdir()
    shutil.copy(ROOT / "rtl/stripe/striper.v", folder / "rtl")
    shutil.copy(ROOT / "rtl/stripe/slot_pool.v", folder / "rtl")
    shutil.copy(ROOT / "tests/unit/stripe/tb_stripe.sv", folder / "tb")
    for file_name, old, new in edits:
        path = folder / ("tb" if file_name.endswith(".sv") else "rtl") / file_name
        text = path.read_text()
        if text.count(old) != 1:
            return None
        path.write_text(text.replace(old, new))
    return folder


def run(fault):
    name, check, edits = fault
    folder = plant(name, edits)
    if folder is None:
        return name, check, "FAIL", "edit does not apply"
    environment = dict(os.environ, STRIPE_RTL=str(folder / "rtl"), STRIPE_TB_DIR=str(folder / "tb"),
                       STRIPE_BUILD=str(folder / "build"))
    result = subprocess.run([str(ROOT / "tests/unit/stripe/run.sh")], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    failed = sorted({line.split()[2] for line in result.stdout.splitlines() if line.startswith("CHECK FAIL")})
    target = "stripe." + check
    if target in failed:
        return name, check, "PASS", "caught, failing " + " ".join(failed)
    return name, check, "FAIL", "missed, failing " + (" ".join(failed) or "nothing")


def main():
    # STRIPE_FAULTS names a subset to plant, for trying one fault alone
    chosen = [name for name in os.environ.get("STRIPE_FAULTS", "").split(",") if name]
    faults = [fault for fault in FAULTS if not chosen or fault[0] in chosen]
    unknown = sorted(set(chosen) - {fault[0] for fault in FAULTS})
    if unknown:
        print(f"faults: no planted fault named {' '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)
    print(f"faults: {len(faults)} planted faults, {JOBS} at a time, in {BUILD}", flush=True)
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        for name, check, verdict, note in pool.map(run, faults):
            print(f"CHECK {verdict} fault.{name} ({check}): {note}", flush=True)
            missed += verdict != "PASS"
    print(f"{len(faults) - missed} caught, {missed} missed")
    print(f"{len(faults) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
