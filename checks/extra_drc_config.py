"""Write a copy of the top's sign-off configuration that runs the kit's extra DRC rules."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("output")
    parser.add_argument("--group-report", required=True)
    args = parser.parse_args()

    text = open(args.config).read()

    # extra rules on
    text, count = re.subn(r"(?m)^extra_rules = false$", "extra_rules = true", text)
    if count != 1:
        sys.exit(f"{args.config}: expected one 'extra_rules = false' line, found {count}")

    # the coil group's decks read from the copied report
    entry = '[[macro]]\nname = "nbt_coil_group"\n'
    if text.count(entry) != 1:
        sys.exit(f"{args.config}: expected one [[macro]] entry of nbt_coil_group")
    start = text.index(entry)
    end = text.find("\n\n", start)
    block = text[start:end if end >= 0 else len(text)]
    kept = "\n".join(line for line in block.split("\n") if not line.startswith("report = "))
    text = text.replace(block, kept.replace(entry, entry + f'report = "{args.group_report}"\n'))

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
