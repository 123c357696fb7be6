# Recording index: failed load, cut search reads and media numbers

## Cases mended

Three faults of the recording index were found from the pins on 25da17a, whose RTL is that of edde2fe. They are review rows DR-97, DR-98 and DR-99 and were mended in 844a98e.

| Row | Case | Cause | Mend |
|---|---|---|---|
| DR-97 | new media with factory marks on pair 4 of dies 0 to 3: a failed load, COMMAND 4, a core reset and a load that takes the page of COMMAND 4, then a recording that programs factory-marked block 8 or 9 | the failed load of blank media ended with `index_loaded <= load_blank` and a cleared bad-block table, so the index counted as loaded with no factory mark | a failed load never sets INDEX_FLAGS bit 7; recordings, COMMAND 4 and the power-fail journal are refused until a format, bulk erase or load succeeds |
| DR-98 | a flash reset that cuts the load's read of codeword 0 or 32 of the first erased journal page, or a read that ends ABORTED or REJECTED: the load writes its page one page on, the next load stops at the erased page and loses every later page | a cut or failed read set `read_bad`, which the search counted as a programmed page; a cut codeword-32 read also set `copy_half` | a search read, and the whole-page read of the newest page, that ends ABORTED or REJECTED or delivers a cut codeword is issued again |
| DR-99 | pages 0 to 4 under their own media numbers, page 4 at generation FFFEh; a load, MEDIA_NUMBER written with page 1's number, and a bulk erase or format that restarts at generation 0 kept that number | the index kept only the newest number of its last search, its last written number and a match in the command's own search | `media_number_list` keeps the number of every journal page header read or written since the core reset, 512 distinct values in one DP16KD; a restart keeps MEDIA_NUMBER only if the list lacks it and has not overflowed |

The top-level testbench's bring-up loaded blank dies and recorded on them, which DR-97 now refuses, so it formats new dies under the test media number when the load fails, with die timings scaled down 1,000 times for the 32,768 marker checks.

## Index suite

`tests/unit/index/run.sh` with the cases of b46a4b0, against the index sources of 25da17a and of 844a98e:

| Bench | 25da17a | 844a98e |
|---|---|---|
| main (`tb_index`) | 105 passed, 3 failed | 108 passed, 0 failed |
| encryption (`tb_index_crypt`) | 120 passed, 15 failed | 135 passed, 0 failed |
| per-block flash (`tb_index_blocks`) | 27 passed, 11 failed | 38 passed, 0 failed |
| journal search (`tb_index_blocks`, eight pages to a pair) | 19 passed, 16 failed | 35 passed, 0 failed |
| the seven other benches | 146 passed, 0 failed | 146 passed, 0 failed |
| total | 417 passed, 45 failed | 462 passed, 0 failed |

Some failing checks of 25da17a:

```
FAIL  new media with factory marks: no PROGRAM or ERASE of a factory-marked pair in the whole sequence (4, first PROGRAM of die 0 pair 4 page 1 at cycle 333823)
FAIL  pages 0 to 2, READ ended ABORTED with no codeword on codeword 0 of page 3 of die 0: load after a core reset finds the close journal (finished 1, failed 0, JOURNAL_SEQUENCE 4 after 6, 3 recordi...
FAIL  bulk erase past FFFFh under an older page's media number: index holds generation 0 and media number 00000000 (held 1, generation 0000, media 927a5e6f)
```

A cut codeword whose header the decoder marked erased already ended the old search at that page, so two of the seven search runs pass on 25da17a. The runs that fail give the cut codeword an uncorrectable header or end the READ ABORTED with no codeword or REJECTED, which is what a reset before the owner takes the header gives.
