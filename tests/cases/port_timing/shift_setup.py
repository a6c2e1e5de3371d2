"""Copy a timing model with plan_tdata[0]'s setup raised by 20 ps."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index('pin("plan_tdata[0]")')
arc = text.index("timing_type : setup_rising;", start)
end = text.index("}\n      }", arc)
block = re.sub(r'values\("([-0-9.]+)"\)', lambda m: 'values("%.5f")' % (float(m.group(1)) + 20.0), text[arc:end])
open(target, "w").write(text[:arc] + block + text[end:])
