import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Derive the strict antenna deck from the kit's antenna deck.")
parser.add_argument("--deck", required=True, help="the kit's antenna deck")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# The kit counts any contacted diffusion of more than 0.16 um2 on a gate's net as its protection,
# a driver's drain included, but it joins the net through every layer up to TopMetal2 before it
# looks, so a driver or diode that only a higher metal joins protects the gate at Metal1 already.
# Here the same diffusion protects a layer only when it is joined through that layer or the ones
# below it, which is the order in which the layers are etched. The layout rules (section 7.1,
# Antenna Rules) name the driver's output at a low metal level as a protection, as the deck does.
FLAG = "diode_#{ratio_name}"
STEP_FLAG = "diode_#{step[:add] || ratio}"
edits = [
    (
        "diode flag of each layer, with the net as it stands when that layer is etched",
        """{ var => eval(layer.to_s) },
    "put('#{ratio_name}', area(#{var}) / area)\"""",
        f"""{{ var => eval(layer.to_s), 'd' => diode }},
    "put('#{{ratio_name}}', area(#{{var}}) / area); put('{FLAG}', area(d) > 0.16 ? 1 : 0)\"""",
    ),
]
for flag, ratio in (("0", "ant_b_ratio"), ("1", "ant_e_ratio"), ("0", "ant_d_ratio"), ("1", "ant_f_ratio")):
    edits.append((
        f"{ratio} judged by the layer's own diode flag",
        f"""(value('has_diode') == {flag} && value('#{{ratio}}') >= #{{{ratio}}})""",
        f"""(value('{STEP_FLAG}') == {flag} && value('#{{ratio}}') >= #{{{ratio}}})""",
    ))

# The worst net of every step, protected and unprotected apart, goes into the report as a
# category of its own, with the ratio in its description and the net's gates as its items.
WORST = r"""
worst_steps = steps.map { |s| ["Ant.b_#{s[:met_name]}", "Ant.e_#{s[:met_name]}", s[:ratio], "diode_#{s[:add] || s[:ratio]}"] } +
  via_steps.map { |s| ["Ant.d_#{s[:via_name]}", "Ant.f_#{s[:via_name]}", s[:ratio], "diode_#{s[:add]}"] }
worst = Hash.new(-1.0)
ar_all_layers.data.each do |polygon|
  values = polygon.properties
  worst_steps.each do |bare_rule, protected_rule, ratio, flag|
    raise "no #{ratio} or #{flag} on a gate" unless values.key?(ratio) && values.key?(flag)
    rule = values[flag].to_i == 1 ? protected_rule : bare_rule
    worst[rule] = values[ratio].to_f if values[ratio].to_f > worst[rule]
  end
end
worst_steps.each do |bare_rule, protected_rule, ratio, flag|
  [[bare_rule, 0], [protected_rule, 1]].each do |rule, protection|
    if worst[rule] <= 0
      ar_all_layers.selected_if("false").output("#{rule}.worst", worst[rule] < 0 ? "worst ratio none" : "worst ratio 0.0")
      next
    end
    floor = worst[rule] * (1.0 - 1e-9)
    selected = ar_all_layers.selected_if("value('#{flag}') == #{protection} && value('#{ratio}') >= #{floor}")
    selected.output("#{rule}.worst", "worst ratio #{worst[rule]}")
    selected.forget
  end
end
"""
edits.append((
    "worst net of every step",
    "ar_all_layers.forget",
    WORST.lstrip() + "ar_all_layers.forget",
))

deck = open(arguments.deck).read()
strict = deck
for purpose, old, new in edits:
    pattern = re.compile(r"\s+".join(re.escape(word) for word in old.split()))
    found = len(pattern.findall(strict))
    if found != 1:
        sys.exit(f"{arguments.deck}: the {purpose} is anchored on text found {found} times, not once:\n{old}")
    strict = pattern.sub(lambda match: new, strict)
if strict == deck:
    sys.exit(f"{arguments.deck}: the derivation changed nothing")

# the magic comment of the first line must stay first
first, rest = strict.split("\n", 1)
with open(arguments.output, "w") as output:
    output.write(f"{first}\n# derived from {arguments.deck} by scripts/antenna_strict.py\n{rest}")
print(f"{arguments.output}: {len(edits)} edits of {arguments.deck}")
