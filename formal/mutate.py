import argparse
import re
import sys
from pathlib import Path

# Each mutant the bench cannot reach: its RTL file, the one text that the mutation changes, and the
# module copies that must be renamed so that the mutant sits beside the original in one proof. A copy
# is named after its module with the suffix _mutant, or with the mutant's own suffix where another
# mutant already changes the same file.
MUTANTS = {
    "reset_sync": {
        "files": {"dpd_reset_sync.sv": ("assign mem_stop = ~pin_synced & ~scan_mode;",
                                        "assign mem_stop = ~pin_synced;")},
    },
    "droop_count": {
        "files": {"dpd_droop.sv": ("    end else if (update_abort) begin\n      state <= IDLE;\n",
                                   "    end else if (update_abort) begin\n      state <= IDLE;\n      count[2] <= ~count[2];\n")},
    },
    "flush_clear": {
        "files": {"dpd_queue_flush.sv": ("assign ring_clear = request & acknowledge_ring;",
                                         "assign ring_clear = request;"),
                  "dpd_ring_bridge.sv": ("  dpd_queue_flush u_flush (", "  dpd_queue_flush_mutant u_flush ("),
                  "dpd.sv": ("  dpd_ring_bridge u_bridge (", "  dpd_ring_bridge_mutant u_bridge ("),
                  "dpd32.sv": ("  dpd_ring_bridge u_bridge (", "  dpd_ring_bridge_mutant u_bridge (")},
    },
    "droop_select": {
        "suffix": "select_mutant",
        "files": {"dpd_droop.sv": ("      assign filter_select = g_wide.group_valid[GROUP] & "
                                   "(g_wide.group_bin[GROUP] == BIN_W'(t));\n",
                                   "      assign filter_select = g_wide.group_valid[GROUP] & "
                                   "((g_wide.group_bin[GROUP] == BIN_W'(t)) | (t == 29));\n")},
    },
}


# The mutant copy stands alone, so the files that it includes are written into it.
def inline_includes(folder, text):
    return re.sub(r'^`include "([^"]+)"$', lambda match: (folder / match.group(1)).read_text().rstrip("\n"), text,
                  flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Write the mutated copies of RTL modules for the formal proofs.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = set()
    for name, mutant in MUTANTS.items():
        suffix = mutant.get("suffix", "mutant")
        for file_name, (old, new) in mutant["files"].items():
            text = inline_includes(Path(arguments.rtl), (Path(arguments.rtl) / file_name).read_text())
            if text.count(old) != 1:
                print("FAIL %s: the text to mutate occurs %d times in %s" % (name, text.count(old), file_name))
                return 1
            module = file_name[:-3]
            if text.count("module %s" % module) != 1:
                print("FAIL %s: module %s not found once in %s" % (name, module, file_name))
                return 1
            copy = "%s_%s" % (module, suffix)
            if copy in written:
                print("FAIL %s: %s is written by another mutant too" % (name, copy))
                return 1
            written.add(copy)
            text = text.replace(old, new).replace("module %s" % module, "module %s" % copy)
            (out / (copy + ".sv")).write_text(text)
            print("%s: %s.sv written" % (name, copy))
    return 0


if __name__ == "__main__":
    sys.exit(main())
