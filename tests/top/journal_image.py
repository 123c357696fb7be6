#!/usr/bin/env python3
# Journal page image for a preloaded die

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from robin_model import journal, page  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="where the two plane images are written")
    parser.add_argument("--generation", type=int, required=True)
    parser.add_argument("--media", type=lambda text: int(text, 16), required=True, help="media number in hex")
    parser.add_argument("--sequence", type=int, default=0)
    arguments = parser.parse_args()

    # Build the page that a format of blank media under this media number writes, raised to the generation
    contents = journal.build(journal.Journal(sequence=arguments.sequence, holds_generation=True,
                                             generation=arguments.generation, media_number=arguments.media))
    planes = page.unit_pages(page.unit_codewords(contents))

    # Write each plane one byte a line, for $readmemh
    os.makedirs(arguments.folder, exist_ok=True)
    for plane, image in enumerate(planes):
        path = os.path.join(arguments.folder, f"journal_plane{plane}.hex")
        with open(path, "w") as handle:
            handle.write("".join(f"{byte:02x}\n" for byte in image))
    print(f"journal_image: page with sequence {arguments.sequence}, generation {arguments.generation} and media number "
          f"{arguments.media:08x} in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
