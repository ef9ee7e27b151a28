#!/usr/bin/env python3
# ==============================================================================
# mutate.py  Mutant copy of one RTL module for a proof
# ==============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="RTL file holding one module")
parser.add_argument("output", help="mutant copy, its module renamed with _mutant unless kept")
parser.add_argument("original", help="text to replace, which must occur exactly once")
parser.add_argument("mutated", help="replacement")
parser.add_argument("--keep-name", action="store_true",
                    help="keep the module name, for a twin that replaces the original")
arguments = parser.parse_args()

text = pathlib.Path(arguments.source).read_text()
if text.count(arguments.original) != 1:
    sys.exit(f"mutate.py: '{arguments.original}' occurs {text.count(arguments.original)} times "
             f"in {arguments.source}, not once")
replacement = r"module \1" if arguments.keep_name else r"module \1_mutant"
text, renamed = re.subn(r"^module (\w+)", replacement, text, count=1, flags=re.M)
if not renamed:
    sys.exit(f"mutate.py: no module in {arguments.source}")
pathlib.Path(arguments.output).write_text(text.replace(arguments.original, arguments.mutated))
