# Bench cases

## 1. Contents

Each folder holds one case for the top-level testbench, written by the Python reference model with fixed seeds. The cases are listed below.

| Case | Contents |
|---|---|
| smoke | One small transport block of each family: LDPC BG2 (A = 256), turbo K = 40 and a DCI with N = 64. Then an LDPC and a turbo block of two output beats each (A = 100), which the output stage can hold whole |
| ldpc_bg1 | BG1 transport blocks with K = 8448 and Qm = 2: six code blocks with E of 12,000 and 12,002, eight code blocks of E = 4000 with a turbo block (K = 6144) queued behind them, and 9, 10 and 14 code blocks of E = 4000. Then eight blocks of one small code block at Qm of 6, 8 and 10, one to four layers and Ncb of 528 to 1980. Every BG1 block of more than one code block has K = 8448 with Zc = 384 |
| ldpc_bg2 | BG2 blocks with Kb of 6, 8, 9 and 10 at every redundancy version, and one two-block LBRM block with Ncb = 6000 |
| nr_qm | LDPC blocks at Qm of 2 to 10 and one to four layers, with E not a multiple of 64, and two Qm 10 blocks at rv 2 whose rows compete for the read port. Then single code blocks with Ncb of 400 to 4000 bits: eight given by their descriptor word 0 (word 1 zero), BG2 with Ncb of 400, 450, 650, 1500 and 3600, rv 1 to 3, Qm of 2, 6, 8 and 10, one to four layers and E of 6,400 to 16,392, and 48 random blocks of BG1 (A = 117 to 1216) and BG2 (A = 27 to 784), half with Ncb below 1000, at every rv, Qm and number of layers, with 200 to 700 output beats each |
| turbo | K = 40 at every redundancy version, two K = 6144 blocks with 16 fillers, K- and K+ blocks with 24 fillers, and one block whose Ncb is limited by N_IR. Then single code blocks of K = 1952 to 3840 that are read while their half fills: at rv 3 and rv 2 with the whole circular buffer, and at rv 1 with Ncb limited by N_IR. Last come blocks of K = 6144 whose Ncb is limited by N_IR below Kw at rv 2 and 3: seven code blocks with N_IR = 114,192 and four single code blocks, given by their descriptor words, and 12 random blocks of one to eight code blocks with Ncb of 12,288 to 18,527 at every Qm and one to four layers |
| polar | DCI at N = 64 to 512 with repetition, puncturing and shortening, several RNTIs, and a mask pair in rows 62 and 63 |
| family_change | Every ordered pair of families, each as the shortest block of the first family (smallest A and G) followed by one code block of the largest K with the largest E of the second: turbo K = 6144 and LDPC BG1 K = 8448 with G = 65,534 at every redundancy version, and a DCI with A = 140 and E = 8192 (N = 512). The turbo blocks of these pairs have N_IR = 2^20, so Ncb = Kw = 18,528. Turbo K = 6144 with G = 65,534 then follows LDPC and a DCI with Ncb limited by N_IR: N_IR of 18,400 and 12,000 at every redundancy version, and 18,527 and 17,403 at rv 2. At rv 2 it also follows both with N_IR of exactly 18,528. Turbo blocks of one code block of K = 5696, 5824, 6016 and 6080 with G = 65,534 follow LDPC and a DCI at every redundancy version with N_IR = 2^20, and K = 6016 at rv 2 with N_IR = 16,794. Last come turbo K = 6144 with G = 2 after and before another family. Every second block has one code block |
| family_change_multi | The shortest block of one family followed by a second block of several code blocks with E = 12,800 each, after each other family and at every redundancy version: eight turbo code blocks of K = 6144 (A = 48,936) with N_IR of 148,224 (Ncb = Kw), 139,224 (Ncb = 17,403) and 114,192 (Ncb = 14,274), four turbo code blocks of K = 6144 (A = 24,456) with N_IR of 74,112 (Ncb = Kw) and 69,612 (Ncb = 17,403), and eight LDPC BG1 code blocks of K = 8448. Two pairs of one family (LDPC and turbo, with the eight-code-block second blocks at rv 0) follow for comparison |
| errors | Malformed, misaligned and unsupported descriptors and short and long payloads, each followed by a good block. Blocks of more than eight code blocks are completed when an early tlast comes after the payload of code block 7, and dropped when it ends the payload at most one beat before that block's last payload bit. LDPC blocks of 2, 9 and 22 code blocks with E of 133,072 to 150,000 in every code block are unsupported, and so is A = 0 in each family |
| workload | About 20,000 output beats of all three families back to back |

The TBs of family_change and family_change_multi come in pairs. With `+pairs=1` the bench offers each pair only once every earlier output beat has been taken and STATUS shows the encoder idle, so that the second TB of a pair gains nothing from work done during an earlier pair. With `+alone=1` it offers each TB in the same way, one at a time, which is how `make bubble-rows` runs nr_qm at one and three row units. `make family-change-rows` runs both family-change cases with `+pairs=1` at one, two and three row units. The bench fails a run in which a TB of a new group is offered before then.

A DCI of this encoder never uses N = 32. With K = A + 24 of at least 36 and E above K, TS 38.212 section 5.3.1 always gives N of 64 or more.

## 2. Files

All files are read with `$readmemh`, one value a line. The files are listed below.

| File | Digits | Line contents |
|---|---|---|
| desc.hex | 16 | descriptor word, in link order |
| pld.hex | 17 | payload beat, bit 64 = `pld_tlast` |
| out.hex | 17 | expected output beat, bit 64 = `out_tlast` |
| regs.hex | 13 | register write before traffic, {address[15:0], data[31:0]} |
| count.hex | 8 | descriptor words, payload beats, output beats, register writes and the expected TB_DROPPED count |
| blocks.hex | 21 | code block, {tb[15:0], family[3:0], first bit offset in its transport block's output[23:0], e[23:0], ncb[15:0]} |
| tbs.hex | 13 | transport block, {family[3:0], first beat in out.hex[23:0], beats[23:0]} |

tbs.hex lists only the transport blocks that produce output, in output order, and the tb field of blocks.hex is a line number of tbs.hex. The ncb field of blocks.hex is the length of the code block's circular buffer (Ncb), which is N for a DCI. A dropped block has no line in either file. When a case has no register write, regs.hex holds one line of zeros and its count is 0.

Payload bits past A in the last beat of a block carry random values in every case except smoke, since the encoder must ignore them. The payload of a dropped block is still sent up to its `pld_tlast`, except for a lone word 0, an unmarked word and a descriptor with A = 0, which have no payload.

Each DCI mask is loaded through MASK_DATA0 to MASK_DATA15 and MASK_COMMIT. Mask bits above N are written as ones (frozen). A mask row serves every DCI of the case with the same K and E.

## 3. Regeneration

`python3 -m model.gen_cases` rewrites every case folder. `python3 -m model.gen_cases --check` regenerates into a temporary folder and exits with an error if any file here differs.
