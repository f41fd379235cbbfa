import tomllib

TOLERANCE = 0.001


def compare(path, die, pins, blocks=None):
    """Failures of a placed level against its frozen outline, pin places and partitions."""
    with open(path, "rb") as handle:
        frozen = tomllib.load(handle)
    failures = []

    if any(abs(a - b) > TOLERANCE for a, b in zip(die, frozen["die"])):
        failures.append(f"outline {die} differs from the frozen {frozen['die']}")

    frozen_pins = {name: (layer, x, y) for name, layer, x, y in frozen["pins"]}
    for name in sorted(set(frozen_pins) - set(pins)):
        failures.append(f"frozen pin {name} is missing")
    for name in sorted(set(pins) - set(frozen_pins)):
        failures.append(f"pin {name} is not in the frozen pin list")
    for name in sorted(set(pins) & set(frozen_pins)):
        layer, x, y = pins[name]
        frozen_layer, frozen_x, frozen_y = frozen_pins[name]
        if layer != frozen_layer or abs(x - frozen_x) > TOLERANCE or abs(y - frozen_y) > TOLERANCE:
            failures.append(f"pin {name} at {layer} ({x:.3f}, {y:.3f}), "
                            f"frozen at {frozen_layer} ({frozen_x:.3f}, {frozen_y:.3f})")

    if blocks is not None:
        frozen_blocks = {name: (x, y, orient) for name, x, y, orient in frozen.get("partitions", [])}
        if set(blocks) != set(frozen_blocks):
            failures.append(f"partitions {sorted(blocks)}, frozen {sorted(frozen_blocks)}")
        for name in sorted(set(blocks) & set(frozen_blocks)):
            x, y, orient = blocks[name]
            frozen_x, frozen_y, frozen_orient = frozen_blocks[name]
            if orient != frozen_orient or abs(x - frozen_x) > TOLERANCE or abs(y - frozen_y) > TOLERANCE:
                failures.append(f"partition {name} at ({x:.3f}, {y:.3f}) {orient}, "
                                f"frozen at ({frozen_x:.3f}, {frozen_y:.3f}) {frozen_orient}")
    return failures
