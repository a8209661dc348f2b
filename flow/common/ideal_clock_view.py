#!/usr/bin/env python3
import re
import sys

# CLOCK TREE PATHS TO ZERO
# Rewrites the min and max clock tree path of a timing view in place.
tree_path = re.compile(
    r'(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*'
    r'("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\);)')

for path in sys.argv[1:]:
    with open(path) as view:
        text = view.read()
    text, count = tree_path.subn(r'\g<1>0.00000\g<2>0.00000\g<3>', text)
    if count == 0:
        sys.exit(f"{path}: no clock tree path to rewrite")
    with open(path, 'w') as view:
        view.write(text)
    print(f"{path}: {count} clock tree paths set to zero")
