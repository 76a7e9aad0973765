# =============================================================================
# slips.py : list decoder with one injected arithmetic slip
# =============================================================================

# casegen puts the model on the path
import casegen  # noqa: F401
from siaya_model import polar
from siaya_model.polar import METRIC_MAX, crc_passes, f_node, g_node, leaf_cost, saturate, split_block

# A slip names one place of the decoder datapath:
#   ("f", slot, lane)         LSB of |a| inverted in f, for nodes of 8 LLRs and up
#   ("copy", slot, parent)    bit 6 of stage-2 LLR 0 set when slot copies parent
# Lane k holds child LLRs k, k + 4, ... and the stage-2 LLRs are the four
# LLRs of the node above the last two tree levels.
STAGE2_LEVEL = 2


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


class SlipPath(polar.Path):

    def clone(self):
        other = SlipPath.__new__(SlipPath)
        other.n = self.n
        other.alpha = list(self.alpha)
        other.left_sums = list(self.left_sums)
        other.u = list(self.u)
        return other

    def slipped_leaf_llr(self, i, slot, slip):
        top = self.n - 1 if i == 0 else (i & -i).bit_length() - 1
        for level in range(top, -1, -1):
            parent = self.alpha[level + 1]
            half = 1 << level
            if (i >> level) & 1:
                left = self.left_sums[level]
                self.alpha[level] = [g_node(parent[k], parent[k + half], left[k]) for k in range(half)]
                continue

            values = []
            for k in range(half):
                a, b = parent[k], parent[k + half]
                if slip[0] == "f" and level >= STAGE2_LEVEL and slot == slip[1] and k % 4 == slip[2]:
                    magnitude = min(abs(a) ^ 1, abs(b))
                    values.append(magnitude if (a >= 0) == (b >= 0) else -magnitude)
                else:
                    values.append(f_node(a, b))
            self.alpha[level] = values
        return self.alpha[0][0]


def decode_list(llrs, frozen, n, list_size, slip):
    paths = [SlipPath(n, [saturate(x) for x in llrs])]
    metrics = [0]
    for i in range(1 << n):
        leaves = [path.slipped_leaf_llr(i, slot, slip) for slot, path in enumerate(paths)]

        if frozen[i]:
            for slot, path in enumerate(paths):
                metrics[slot] = min(METRIC_MAX, metrics[slot] + leaf_cost(leaves[slot], 0))
                path.decide(i, 0)
            continue

        children = []
        for slot, llr in enumerate(leaves):
            for bit in (0, 1):
                children.append((min(METRIC_MAX, metrics[slot] + leaf_cost(llr, bit)), slot, bit))
        children.sort()
        survivors = children[:list_size]

        used = set()
        next_paths = []
        for metric, slot, bit in survivors:
            if slot in used:
                next_paths.append(paths[slot].clone())
            else:
                next_paths.append(paths[slot])
                used.add(slot)
        for path, (metric, slot, bit) in zip(next_paths, survivors):
            path.decide(i, bit)

        # Stage-2 LLRs copied in the first half of a group of four leaves feed
        # the g step of the second half. Later copies are overwritten unused.
        if slip[0] == "copy" and i % 4 < 2:
            for survivor, (metric, slot, bit) in enumerate(survivors):
                if (survivor, slot) == slip[1:]:
                    path = next_paths[survivor]
                    stage2 = list(path.alpha[STAGE2_LEVEL])
                    stage2[0] = signed8(stage2[0] | 0x40)
                    path.alpha = list(path.alpha)
                    path.alpha[STAGE2_LEVEL] = stage2

        paths = next_paths
        metrics = [child[0] for child in survivors]
    return [(metric, path.u) for metric, path in zip(metrics, paths)]


def decode(llrs, frozen, n, list_size, rnti, slip):
    """polar.decode with the slip applied."""
    frozen = [1 if x else 0 for x in frozen[:1 << n]]
    final = decode_list(llrs, frozen, n, list_size, slip)
    order = sorted(range(len(final)), key=lambda slot: (final[slot][0], slot))
    for slot in order:
        u = final[slot][1]
        if crc_passes(u, frozen, n, rnti):
            return True, split_block(u, frozen, n)[0]
    return False, split_block(final[order[0]][1], frozen, n)[0]


def turns_on(llrs, frozen, n, list_size, rnti, slip):
    """True when the slip changes the verdict or the passing payload."""
    clean = polar.decode(llrs, frozen, n, list_size, rnti)
    slipped = decode(llrs, frozen, n, list_size, rnti, slip)
    return clean[0] != slipped[0] or (clean[0] and clean[1] != slipped[1])
