Recording index
===============

The index keeps its journal as Recorder specification, sections Resets and Read admission, give it, and every domain comes out of reset as Recorder specification, section Power fail, describes. A READ follows Recorder specification, section Read admission, rule 3.

Journal
-------

The journal is tested by ``tests/unit/index``, cases "journal pair switch" and "journal pair swap", and by ``tests/unit/journal`` (DR-1, DR-7). Top-level scenarios ``power_fail`` and ``rate_slow`` run it, and the run record Power fail at maximum die timings gives its time. The die limits come from the Open NAND Flash Interface Specification, section Timing Parameters, and the datagram layout from Datagram formats, section Control datagram.

The run records Power fail at maximum die timings and Power fail at slow die timings give both figures.
