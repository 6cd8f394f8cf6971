; ----------------------------------------------------------------------------
; clamp_bound.smt2
; Imaginary Gram parts bounded by their diagonals
; ----------------------------------------------------------------------------

; Every check below must answer unsat. A row is one channel row r of the two
; columns, p = column P and q = column Q, in integers.

(set-option :produce-models true)

; ----------------------------------------------------------------------------
; One row
; ----------------------------------------------------------------------------

(declare-fun p_re () Int)
(declare-fun p_im () Int)
(declare-fun q_re () Int)
(declare-fun q_im () Int)

(define-fun row_cross () Int (- (* p_re q_im) (* p_im q_re)))
(define-fun row_sum () Int (+ (* p_re p_re) (* p_im p_im) (* q_re q_re) (* q_im q_im)))

(echo "row_upper")
(push)
(assert (not (<= (* 2 row_cross) row_sum)))
(check-sat)
(pop)

(echo "row_lower")
(push)
(assert (not (<= (* -2 row_cross) row_sum)))
(check-sat)
(pop)

; A 12-bit part squares to at most 2^22
(echo "part_square")
(push)
(assert (<= -2048 p_re 2047))
(assert (not (<= 0 (* p_re p_re) 4194304)))
(check-sat)
(pop)

; The lane forms -p_im*q_re as p_im*~q_re plus a row of p_im
(echo "inverted_operand")
(push)
(assert (not (= (+ (* p_im (- (- q_re) 1)) p_im) (- (* p_im q_re)))))
(check-sat)
(pop)

; ----------------------------------------------------------------------------
; Four rows and the noise variance
; ----------------------------------------------------------------------------

; power_p[r] = |p_r|^2, power_q[r] = |q_r|^2 and cross[r] = Im(conj(p_r) q_r) of row r,
; tied only by the row lemmas above
(declare-fun power_p (Int) Int)
(declare-fun power_q (Int) Int)
(declare-fun cross (Int) Int)
(declare-fun sigma_p () Int)
(declare-fun sigma_q () Int)

(define-fun row_ok ((r Int)) Bool
  (and (<= (* 2 (cross r)) (+ (power_p r) (power_q r)))
       (<= (* -2 (cross r)) (+ (power_p r) (power_q r)))
       (<= 0 (power_p r) 8388608)
       (<= 0 (power_q r) 8388608)))

(define-fun sum_p () Int (+ (power_p 0) (power_p 1) (power_p 2) (power_p 3)))
(define-fun sum_q () Int (+ (power_q 0) (power_q 1) (power_q 2) (power_q 3)))
(define-fun sum_cross () Int (+ (cross 0) (cross 1) (cross 2) (cross 3)))
(define-fun diag_p () Int (+ sum_p sigma_p))
(define-fun diag_q () Int (+ sum_q sigma_q))
(define-fun diag_max () Int (ite (>= diag_p diag_q) diag_p diag_q))

(assert (and (row_ok 0) (row_ok 1) (row_ok 2) (row_ok 3)))
(assert (<= 0 sigma_p 16777215))
(assert (<= 0 sigma_q 16777215))

(echo "bound_upper")
(push)
(assert (not (<= sum_cross diag_max)))
(check-sat)
(pop)

(echo "bound_lower")
(push)
(assert (not (<= (- diag_max) sum_cross)))
(check-sat)
(pop)

; Both sums fit the 27-bit lane sum as signed values and the diagonal its 26-bit hold register
(echo "cross_range")
(push)
(assert (not (< (- 67108864) sum_cross 67108864)))
(check-sat)
(pop)

(echo "diag_range")
(push)
(assert (not (<= 0 diag_p 67108863)))
(check-sat)
(pop)

; ----------------------------------------------------------------------------
; Lane constants in 27 bits
; ----------------------------------------------------------------------------

(declare-fun operand () (_ BitVec 12))

(echo "inverted_operand_bits")
(push)
(assert (not (= ((_ sign_extend 15) (bvnot operand))
                (bvsub (bvneg ((_ sign_extend 15) operand)) (_ bv1 27)))))
(check-sat)
(pop)

; The start value 27'h400_8000 is 8 K with K = 2^12 - 2^23
(echo "start_value")
(push)
(assert (not (= (bvmul (_ bv8 27) (bvsub (_ bv4096 27) (_ bv8388608 27))) #b100000000001000000000000000)))
(check-sat)
(pop)
