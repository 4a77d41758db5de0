# Trellis decoder

DECODERS = 12
STATES = 4
METRIC_LIMIT = 1023
HISTORY = 64


def branch_metrics(y):
    q = max(-128, min(127, y >> 3))
    metrics = []
    upper = []
    parallel = []
    for coset in range(4):
        lower_distance = abs(q - 8 * (2 * coset - 7))
        upper_distance = abs(q - 8 * (2 * coset + 1))
        metrics.append(min(lower_distance, upper_distance))
        upper.append(1 if upper_distance < lower_distance else 0)
        parallel.append(min(255, abs(lower_distance - upper_distance)))
    return metrics, upper, parallel


def branch_level(state, survivor, z2):
    x1 = (state & 1) ^ survivor
    return x1, 2 * (4 * z2 + 2 * x1 + (state >> 1)) - 7


class Step:
    __slots__ = ("survivor", "z2", "reliability")

    def __init__(self, survivor, z2, reliability):
        self.survivor = survivor
        self.z2 = z2
        self.reliability = reliability


class TrellisDecoder:

    def __init__(self):
        self.metrics = [[0] * STATES for _ in range(DECODERS)]
        self.history = [[] for _ in range(DECODERS)]
        self.first_step = [0] * DECODERS
        self.decided_z2 = [0] * DECODERS

    def steps_made(self, decoder):
        return self.first_step[decoder] + len(self.history[decoder])

    def step(self, decoder, y):
        metrics, upper, parallel = branch_metrics(y)
        old = self.metrics[decoder]
        new = []
        survivor = []
        z2 = []
        reliability = []

        # Add, compare and select for every next state
        for state in range(STATES):
            high = state >> 1
            low = state & 1
            coset = [2 * (low ^ j) + high for j in (0, 1)]
            candidate = [old[2 * j + high] + metrics[coset[j]] for j in (0, 1)]
            chosen = 1 if candidate[1] < candidate[0] else 0
            new.append(candidate[chosen])
            survivor.append(chosen)
            z2.append(upper[coset[chosen]])
            reliability.append(min(255, abs(candidate[0] - candidate[1]), parallel[coset[chosen]]))

        # Normalize to the best metric
        best = min(new)
        self.metrics[decoder] = [min(METRIC_LIMIT, value - best) for value in new]

        # Keep a bounded history of steps
        history = self.history[decoder]
        history.append(Step(survivor, z2, reliability))
        if len(history) > 2 * HISTORY:
            del history[:HISTORY]
            self.first_step[decoder] += HISTORY
        return self.steps_made(decoder) - 1

    def trace(self, decoder, step_number):
        metrics = self.metrics[decoder]
        state = metrics.index(min(metrics))
        history = self.history[decoder]
        base = self.first_step[decoder]
        if step_number < base:
            raise IndexError(f"step {step_number} of decoder {decoder} has left the history")
        for number in range(self.steps_made(decoder) - 1, step_number, -1):
            state = 2 * history[number - base].survivor[state] + (state >> 1)
        step = history[step_number - base]
        return state, step

    def posterior_mean(self, decoder, step_number):
        if self.steps_made(decoder) - 1 == step_number:
            return None
        state, step = self.trace(decoder, step_number)
        _, level = branch_level(state, step.survivor[state], step.z2[state])
        return (16 * level * min(step.reliability[state], 32)) >> 5

    def decide(self, decoder, step_number):
        state, step = self.trace(decoder, step_number)
        x1, _ = branch_level(state, step.survivor[state], step.z2[state])
        z2 = step.z2[state]
        x2 = z2 ^ self.decided_z2[decoder]
        self.decided_z2[decoder] = z2
        return x2, x1
