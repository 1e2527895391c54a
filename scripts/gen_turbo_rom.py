#!/usr/bin/env python3
# ============================================================================
# gen_turbo_rom.py -- writes the QPP parameter ROM of the turbo engine
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.lte_tables import QPP  # noqa: E402

BANNER = "// " + "=" * 76

HEADER = """\
{banner}
// turbo_qpp_rom.sv -- QPP f1 and f2 by block size, generated
{banner}

// Written by scripts/gen_turbo_rom.py from the table of TS 36.212, Table
// 5.1.3-3. Edit the generator, not this file.

module turbo_qpp_rom (
  input  logic [13:0] k,
  output logic [9:0]  f1,
  output logic [9:0]  f2
);

  always_comb begin
    case (k)
"""

FOOTER = """\
      default  : {f1, f2} = {10'd0   , 10'd0   };
    endcase
  end

endmodule
"""


def render():
    lines = [HEADER.format(banner=BANNER)]
    for k in sorted(QPP):
        f1, f2 = QPP[k]
        lines.append(f"      14'd{k:<5d}: {{f1, f2}} = {{10'd{f1:<4d}, 10'd{f2:<4d}}};\n")
    lines.append(FOOTER)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="rtl/turbo_qpp_rom.sv")
    args = parser.parse_args()
    Path(args.out).write_text(render())


if __name__ == "__main__":
    main()
