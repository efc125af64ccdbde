import sys

# The crossings' and resets' hold exceptions left out
text = sys.stdin.read().replace("\\\n", "\x00")
kept = []
dropped = 0
for line in text.split("\n"):
    if line.startswith("set_false_path -hold"):
        dropped += 1
        continue
    kept.append(line)
if dropped != 3:
    sys.exit(f"dropped {dropped} hold exceptions instead of 3")
sys.stdout.write("\n".join(kept).replace("\x00", "\\\n"))
